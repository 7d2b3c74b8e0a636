Run g2: the grade's stitch and port cones, routed, repaired and closed by Vt swaps
==================================================================================

Run g2 is ``make g1250 THREADS=8`` from placement to GDS: placement, the tree, global and detailed routing on
commit f4b3412, and the final stage (fill, the routed repair, the Vt-swap ECO, report and GDS) on commit dbd9844.
Synthesis and the floorplan were run g1's (their inputs were unchanged). It was followed by ``make g1250-recover``,
the views, the Vt-mix reports, the own checks and the sign-off of both databases (section Sign-off).

.. image:: g2/final.png

What changed from g1
--------------------

The grade's stitch (``flow/g1250/place_stitch.tcl``) runs the released stitch and then ends every chain on a
register with a synchronous reset from the core reset register. On this placement all eight chains ended on
registers without a reset, and chains 0 to 2 held none at all, so each took the nearest such register to its
``scan_out`` pin from whichever chain held it::

    place_stitch: chain 0 ends on u_chain_sequencer.fallback_started$_SDFF_PN0_, taken from position 750 of chain 4, 83.7 um from scan_out[0]
    place_stitch: chain 1 ends on u_picture_control.settle_count\[0\]$_SDFFE_PP0P_, taken from position 7 of chain 5, 87.8 um from scan_out[1]
    ...
    place_stitch: chain 7 ends on u_picture_control.sad_threshold\[6\]$_SDFFE_PN0P_, taken from position 763 of chain 5, 146.4 um from scan_out[7]
    place_stitch: 8 chains given a register with a reset at their end

The chains hold 780, 780, 779, 779, 778, 772, 779 and 779 registers (spread 1.0%).

``flow/g1250/place_ports.tcl`` then moved 33 cells to the control ports after global placement: the output
registers of ``win_row_ready``, ``fld_ready``, ``win_req_valid`` and ``hop_valid`` with the gates and buffers between
them and their pins, and the input buffer and first gates of ``win_req_ready``, ``hop_ready``, ``fld_valid``,
``ctu_valid`` and ``win_row_valid``.

Judged after the tree against g1 (ps)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - g1
     - g2
   * - setup after the tree's repair (the flow's estimate)
     - -10.4, total -19.6
     - -19.2, total -91.8
   * - ``hop_ready`` (in)
     - +2.6
     - -13.9
   * - ``win_req_ready``, ``fld_valid``, ``ctu_valid`` (in)
     - +13.6, +16.7, +15.2
     - +7.6, +7.8, +8.2
   * - ``win_row_ready``, ``ctu_ready``, ``fld_ready`` (out)
     - +16.1, +20.4, +51.8
     - +18.1, +33.3, +67.2
   * - ``hop_valid`` (out)
     - +92.1
     - +153.0
   * - global route
     - -3.9, total -5.5, no overflow
     - -5.2, total -11.1, no overflow

The outputs gained 2 to 61 ps from having their registers at the pins. The inputs lost 6 to 17 ps: their first gates
now sit at the pin, away from the rest of their cones, and the registers that ``hop_ready`` enables sit on an early
leaf of the tree (280 ps against the mean of 362 ps at SS), so the port budget, which counts from the mean, leaves
them 82 ps less. Moving the input gates is therefore a loss, and the plan's rule for the ready inputs' enable trees
does not hold on this placement.

Routing, repair and the Vt-swap ECO
-----------------------------------

Detailed routing left 0 violations. The routed repair read the extracted database and changed 76 nets, then
rerouted the whole block, which moved setup the wrong way::

    routed_repair: before repair: setup at SS worst -6.5 ps, total -12.3 ps
    routed_repair: before repair: hold at FF worst 2.6 ps, total 0.0 ps
    routed_repair: before repair: worst slew 333.0 ps of 320.0, 12 slew misses
    routed_repair: 10 cells added, 10 resized, 0 removed, 76 nets changed
    routed_repair: after repair: setup at SS worst -14.2 ps, total -40.6 ps
    routed_repair: after repair: hold at FF worst 10.0 ps, total 0.0 ps
    routed_repair: after repair: worst slew 275.7 ps of 320.0, 0 slew misses

All six failing endpoints were ``hop_ready`` into ``u_result_queue`` (its read pointer and the enables of
``hop_data``). The worst ran through a BUFx4 in RVT that drives the enable of 22 registers::

    hop_ready (in)                     767.84
    input216/Y (BUFx12f_ASAP7_75t_SL)  784.30
    _49364_/Y (OA21x2_ASAP7_75t_SL)    826.91
    clone13004/Y (BUFx4_ASAP7_75t_R)   937.66   fanout 22, 19.25 fF
    _67883_/Y (XNOR2x2_ASAP7_75t_R)   1016.09
    _67884_/Y (AND2x2_ASAP7_75t_R)    1047.57
    u_result_queue.read_pointer/D     1047.62   required 1033.42, slack -14.21

A second full reroute would move setup again, so the last misses are closed by a scripted ECO on the repaired
database, ``flow/g1250/final_vt_eco.tcl``, with Vt swaps alone. A swap keeps the cell's footprint and pins, so no
wire changes and the repair's own extraction still holds. The script fails if any cell is added, moved or
resized, if any miss is left, or if any signal net has lost its wires.

The first version called ``repair_timing`` with only Vt swaps. It crashed on the first swap (signal 11 in the
global router's dirty-net callback, on a database without a global route). With the router put in its
incremental mode first it ran, and swapped one cell, but the router then dropped the detailed wires of the two
nets on that cell. Sign-off's LVS check on that database found them::

    FAIL  lvs          6 of 7 items passed, 139 s
          fail opens: 2 of 45875 nets open: net13003 (_49393_/B on M1 at 160.515 110.007 um does not reach _67883_/B),
          _20857_ (place6940/A on M1 at 153.009 100.250 um does not reach _49364_/Y)

The script now swaps on the database itself, as the recovery stage does: each round takes every endpoint within
5 ps of failing and moves the slowest logic cell of its worst path one flavour faster (RVT to LVT, LVT to SLVT),
registers and clock cells aside, and then it checks that every signal net still has its wires::

    final_vt_eco: before the swaps: setup at SS worst -14.2 ps, total -40.6 ps, hold at FF worst 10.0 ps, 0 slew and 0 capacitance misses
    final_vt_eco: round 1: 6 endpoints below 5 ps, 1 cells to swap
    final_vt_eco: round 2: 0 endpoints below 5 ps, 0 cells to swap
    final_vt_eco: clone13004 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
    final_vt_eco: after 1 swaps: setup at SS worst 8.0 ps, total 0.0 ps, hold at FF worst 10.0 ps, 0 slew and 0 capacitance misses

Sign-off and own checks
-----------------------

``make g1250-recover`` then swapped the routed database to higher-Vt flavours (466 s), and the views, the Vt-mix
reports, the own checks and ``signoff run signoff/mistley_tme_1250.toml -D variant=g1250_recovered -j 7`` followed::

    SIGNOFF FAIL mistley_tme_1250 (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults
    figures: ... cell_area_um2=6569 wire_length_um=3.0055e+05 power_mw=81.941 period_ns=0.8 setup_slack_ns=0.006608 hold_slack_ns=0.009844

Slack, clocks, electrical, LVS, DRC, IR (0.89%), equivalence, gate-level simulation, bench, coverage, mutants,
goals and ``frozen`` (ports, pins, pin order and outline against eco2) passed. ``rebuilt`` failed on the LEF: the
grade's LEF has the released pins and outline, but the block-wide obstruction of every layer starts at 0.085 um
from the south edge instead of 0.175 um. The grade now commits its own LEF in ``views/g1250/``, and ``signoff run
... --only rebuilt`` then passed 6 of 6. ``record`` fails because ``runs/signoff.csv`` has no row for the grade yet
(listed in ``signoff/pending``). The full run was not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - eco2 at 941 ps (run e2)
     - g1250_recovered at 800 ps (run g2)
   * - setup at SS, hold at FF
     - +10.5 ps, +12.4 ps
     - +6.6 ps, +9.8 ps
   * - standard cells, area
     - 42,505, 6,397 um2
     - 44,512, 6,569 um2
   * - Vt mix after recovery (SLVT, LVT, RVT, SRAM)
     - 1.97%, 2.93%, 39.06%, 56.04%
     - 4.10%, 2.89%, 41.82%, 51.18%
   * - Vt mix before recovery (SLVT, LVT, RVT)
     - see ``views/vt_mix_base.txt``
     - 8.88%, 9.60%, 81.53%
   * - standard-cell leakage at TT, before and after recovery
     - 33.0 uW, 12.3 uW
     - 49.6 uW, 24.5 uW
   * - power at TT (workload), IR drop
     - 68.95 mW, 0.75%
     - 81.94 mW, 0.89%
   * - clock pin slew at TT
     - 54.1 ps
     - 51.7 ps
   * - wire length
     - (run e2)
     - 300,551 um

Own checks on g1250_recovered: the four-state simulation of the RTL and of the netlist passed (and of g1250's
netlist), the scan shift simulation passed end to end and on all 6,227 cells against the view, and the Vt mix,
the floorplan check and the clock report at FF passed. The clock report at SS failed one item: ``u_ctu_sram1``'s
lead is 81.3 ps against 60 +- 20, where the tree's estimate had been 68.9 ps. ``scripts/check_views.py`` failed
``scan_out[3]`` and ``scan_out[4]`` by 6.4 and 4.3 ps in the Liberty view at SS, because their chain-end registers
lie 132 and 137 um from the pins. Both are listed in ``signoff/pending``. The sign-off of g1250 before recovery was
still running when this record was written and is not reported.

