Run g1: the change 1 revision at 800 ps, to global route
=========================================================

Run g1 is the first run of the 1.25 GHz grade: ``make g1250-route THREADS=8`` with the change 1 revision unchanged
(no grade patch), the grade's constraints (``constraints/func_1250.sdc``) and settings (``flow/config_1250.mk``),
in the released outline with the released pins and macro places. The scan stitch was the released one, without the
chain-end rule, and no cell was moved to a port. The run passed the route gate and had started detailed routing
when it was stopped, because the next run needed the stitch with the chain-end rule. The figures come from
``make g1250-classes`` (``scripts/path_classes.tcl``) on the placed database and on the database after the tree and
its repair, and from the global-route check. The path classes read the slow corner with scan flops, clock gates,
5% OCV and the grade's uncertainty. Placement is read with ideal clocks; the tree database with propagated clocks
and its clock wires estimated on M5, as the flow estimates them.

.. image:: g1/placed.png

The picture is the global-routed database, with cells, macros, pins and the M4 to M7 grid.

Cells, area and Vt
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - area
     - RVT
     - LVT
     - SLVT
   * - synthesis (at floorplan)
     - 39,028
     - 6,019.3 um2
     - 89.12%
     - 0.74%
     - 10.14%
   * - placement and repair_design
     - 40,399
     - 6,162.1 um2
     - 84.68%
     - 9.70%
     - 5.62%
   * - clock tree and its repair
     - 44,107
     - 6,531.3 um2
     - 83.41%
     - 9.42%
     - 7.18%

Every one of the 6,226 registers stayed RVT, and the clock tree finish swapped its tree cells back to RVT. Synthesis
at 800 ps took 10% SLVT cells, which the placement's repair partly traded for LVT.

Path classes
------------

Failing endpoints and near ones (0 to 50 ps) of each class, with the worst slack::

    placed, ideal clocks
    path_classes: class ports          failing    33  near    86  worst   -23.7 ps  ctu_valid -> u_ctu_loader.beats_left[16]
    path_classes: class crossings      failing     0  near   103  worst    17.6 ps  u_axi_regs.reg_height_blocks[0] -> u_picture_control.target_dist[3]
    path_classes: class reset_fanout   failing     4  near    19  worst    -2.1 ps  u_core_reset.rst_n_q -> u_ctu_loader.load_beat[5]
    path_classes: class sram_inputs    failing     0  near    16  worst     5.9 ps  u_field_loader.read_pointer[1] -> u_field_sram0.u_macro/addr_in[3]
    path_classes: class array_stages   failing   106  near   252  worst   -90.6 ps  ...g_engine[3].u_engine.difference[8] -> ...partial_sum[1]
    path_classes: class select_update  failing    77  near   195  worst   -58.3 ps  u_picture_control.sad_threshold[1] -> u_chain_sequencer.request_top_q[0][13]
    path_classes: class other          failing    12  near   125  worst   -35.9 ps  u_fallback_scaler.accumulator_y[10] -> u_fallback_scaler.scaled_y[3]

    after the clock tree and its repair, propagated clocks
    path_classes: class ports          failing     0  near   133  worst     2.6 ps  hop_ready -> u_result_queue.hop_data[41]
    path_classes: class crossings      failing     0  near   118  worst     9.4 ps  u_core_reset.rst_n_q -> u_axi_regs.s_axi_rdata[1]
    path_classes: class reset_fanout   failing     0  near    13  worst    20.8 ps  u_core_reset.rst_n_q -> u_ctu_loader.load_beat[4]
    path_classes: class sram_inputs    failing    16  near     6  worst   -14.7 ps  u_field_loader.read_pointer[1] -> u_field_sram0.u_macro/addr_in[0]
    path_classes: class array_stages   failing     0  near   732  worst    12.1 ps  u_search.first_stage[4] -> ...g_engine[0].u_engine.sad[10]
    path_classes: class select_update  failing     1  near   247  worst    -8.5 ps  u_search.u_select.group_key[56] -> u_search.u_cost.cost[28]/SI
    path_classes: class other          failing     0  near   263  worst    13.0 ps  u_fallback_scaler.accumulator_y[8] -> u_fallback_scaler.scaled_y[1]

At placement the worst array path is the compress stage, from ``difference[8]`` of one engine to its
``partial_sum[1]``: an SDFHx1 driving 16.6 fF with a 262 ps slew, then ten XNOR levels. Repair after the tree sized
the register's load and moved the worst of these cells to LVT and SLVT, and the array class kept 12.1 ps at its
worst. The one failing select path ends on a scan input, which the flow times with ``scan_en`` free.

The clock tree finish read setup -130.5 ps and hold -31.4 ps before repair, and -10.4 ps and +18.4 ps after it.
Global route and its repair ended with::

    global_route_check: slow setup worst -3.9 ps, total -5.5 ps
    global_route_check: fast hold worst 10.1 ps, total 0.0 ps
    route: global route overflow 0

SRAM inputs
-----------

The worst setup slack of each SRAM input bus after the tree (ps)::

    u_field_sram0  addr_in -14.7  we_in  -1.5  ce_in   4.6  wd_in 349.9
    u_field_sram1  addr_in  -5.6  we_in  44.5  ce_in  -1.7  wd_in 383.8
    u_window_sram0 addr_in 207.6  we_in  39.5  ce_in  47.4  wd_in 331.4
    u_window_sram1 addr_in 226.4  we_in 102.3  ce_in  66.5  wd_in 386.2
    u_ctu_sram0    addr_in 105.2  we_in 168.8  ce_in 124.1  wd_in 330.8
    u_ctu_sram1    addr_in 227.9  we_in 273.5  ce_in 275.4  wd_in 316.7

The window write data keeps more than 330 ps. The misses are the field SRAMs' address and enables from
``u_field_loader.read_pointer``, which global-route repair took back to within the -3.9 ps above.

Port arcs
---------

The worst setup slack of each port bus after the tree, against the grade's budgets counted from the mean clock
arrival at the registers (the frame of the hand-off Liberty), in ps:

.. list-table::
   :header-rows: 1

   * - port
     - slack
     - port
     - slack
   * - ``hop_ready`` (in)
     - 2.6
     - ``hop_valid`` (out)
     - 92.1
   * - ``win_req_ready`` (in)
     - 13.6
     - ``fld_data`` (in)
     - 106.9
   * - ``ctu_valid`` (in)
     - 15.2
     - ``win_row_data`` (in)
     - 106.9
   * - ``win_row_ready`` (out)
     - 16.1
     - ``hop_data`` (out)
     - 138.6
   * - ``fld_valid`` (in)
     - 16.7
     - ``win_row_valid`` (in)
     - 167.3
   * - ``ctu_ready`` (out)
     - 20.4
     - ``win_req_valid`` (out)
     - 255.2
   * - ``fld_ready`` (out)
     - 51.8
     - ``win_req_data`` (out)
     - 267.7
   * - ``scan_out`` (out)
     - 63.7
     - ``s_axi_araddr`` (in)
     - 126.3
   * - ``ctu_data`` (in)
     - 71.1
     - ``s_axi_awvalid`` (in)
     - 187.2
   * - ``scan_in`` (in)
     - 73.5
     - other AXI ports
     - 205.9 or more
   * - ``rst_n`` (in)
     - 81.6
     - ``axi_rst_n`` (in)
     - 544.7

``fld_ready``, which the plan expected to miss by 43 ps, keeps 51.8 ps, because the timing-driven placement put
its register and gates near the pin. ``hop_ready`` is the tightest at 2.6 ps. These are estimates before routing.

Congestion at global route
--------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - usage, g1 at 800 ps
     - usage, released base at 941 ps
   * - M2
     - 33.28%
     - 32.06%
   * - M3
     - 32.15%
     - 31.70%
   * - M4
     - 16.50%
     - 16.84%
   * - M5
     - 6.85%
     - 6.87%
   * - M6
     - 5.53%
     - 5.06%
   * - M7
     - 1.84%
     - 1.70%

There is no overflow on any layer, and the total wire is 372,956 um. The array's rows need no more room.

Decision
--------

The plan's rule asks for an RTL change only where Vt and sizing cannot close a path class within the SLVT cap:

- The design needed 7.2% SLVT after the tree's repair, far below the 20% that calls for a fourth array stage, and
  no array path missed (12.1 ps at its worst after the tree).
- The reset fan-out kept 20.8 ps after the tree, so the resets keep their single registers.
- The window write data keeps more than 330 ps into the SRAM column, so it gets no register stage.
- ``win_req_ready`` keeps 13.6 ps, so the window request keeps its output register.

So the grade is built from the change 1 revision unchanged, and the grade revision holds no patch. The next run
(g2) adds the chain-end rule to the stitch and puts the control ports' registers, reset AND and enable roots at
their pins, as the plan asks.

Not checked
-----------

Nothing was routed in detail, extracted or signed off in this run. Hold was read only by the flow's own repair
checks. The port slacks are estimates from placement wires.
