Run g3: chain-end registers at their scan_out pins, stopped after the tree
==========================================================================

Run g3 was ``make g1250 THREADS=8`` from placement on run g1's synthesis and floorplan, with two changes from run
g2. It was stopped during global route, because the tree's repair had left the select and update loop 79.3 ps
short. It decided the slack rule of the grade's chain-end pick (run g4). The database was overwritten by run g4,
so this record has no layout picture; its figures come from the flow's log and from
``make g1250-classes CLASSES_STAGE=4_cts`` on its tree database.

What changed from g2
--------------------

- ``flow/g1250/place_ports.tcl`` also moved each chain's last register and its ``scan_out`` buffer to the
  ``scan_out`` pin, since ``scan_out`` is a functional output (Mistley-TME interface specification, section Ports)
  and run g2's chain-end registers of ``scan_out[3]`` and ``scan_out[4]`` lay 132 and 137 um from their pins, which
  cost 6.4 and 4.3 ps against the 400 ps port budget in the Liberty view.
- The SRAM clock lead on the tree's estimate was aimed at 62 ps and held to 56 to 68 ps at SS
  (``SRAM_LEAD_PS``, ``SRAM_LEAD_FLOOR_PS`` and ``SRAM_LEAD_CEILING_PS`` in ``flow/config_1250.mk``), in place of 66
  and 60 to 76 ps, because run g2's extraction read every lead 3.2 to 10.9 ps longer than that estimate.

The stitch picked the same chain-end registers as in g2 (the nearest with a reset), and 49 cells were moved to the
control and scan ports::

    place_stitch: chain 6 ends on u_picture_control.sad_threshold\[10\]$_SDFFE_PN0P_, taken from position 765 of chain 5, 145.4 um from scan_out[6]
    place_stitch: chain 7 ends on u_picture_control.sad_threshold\[6\]$_SDFFE_PN0P_, taken from position 763 of chain 5, 146.4 um from scan_out[7]
    place_ports: 49 cells moved to the control ports

After the tree
--------------

The tree's repair ended at -69.7 ps of setup (total -1,047.6 ps), against -19.2 ps in g2. The path classes at SS
on the tree's database::

    path_classes: class ports          failing    11  near    94  worst   -21.1 ps  hop_ready -> u_result_queue.hop_data[40]$_DFFE_PP_/D
    path_classes: class crossings      failing     0  near     2  worst    22.9 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_axi_regs.s_axi_rdata[1]$_SDFFE_PN0P_/D
    path_classes: class reset_fanout   failing     0  near    26  worst    15.8 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_ctu_loader.block_number[3]$_SDFFE_PP0P_/D
    path_classes: class sram_inputs    failing    17  near     2  worst   -19.2 ps  u_field_loader.read_pointer[1]$_SDFFE_PN0P_/QN -> u_field_sram0.u_macro/addr_in[0]
    path_classes: class array_stages   failing     0  near   729  worst    11.7 ps  u_search.first_stage[4]$_SDFF_PN0_/QN -> u_search.g_group[3].g_engine[3].u_engine.sad[13]$_DFF_P_/D
    path_classes: class select_update  failing    32  near   336  worst   -79.3 ps  u_picture_control.sad_threshold[6]$_SDFFE_PN0P_/QN -> u_chain_sequencer.request_top_q[1][13]$_DFFE_PP_/D
    path_classes: class other          failing     0  near   141  worst    13.5 ps  u_fallback_scaler.scaled_x[1]$_DFFE_PP_/QN -> u_fallback_scaler.center_x[1]$_SDFFCE_PN0P_/D

The SAD threshold registers feed the select and update loop, and at the ``scan_out`` pins they lay about 145 um
from it. The ``scan_out`` ports themselves kept at least 70.4 ps.

What it decided
---------------

The slack of every register with a reset was read after global placement of run g1 (before repair, with ideal
clocks and the placement's wire estimate), as the stitch sees it. The SAD threshold registers read -60 to -8 ps,
the statistics counters 14 to 60 ps, and ``start_ignored``, ``settle_count`` and ``picture_active`` 174 to 347 ps.
The grade's stitch therefore takes, for each chain, the nearest register with a reset whose D and Q pins keep at
least 150 ps at that point, about twice what a move of 150 um costs. Run g4 has this rule.

The SRAM leads on the tree's estimate came to 46.5 to 58.1 ps at SS with this run's settings. One delay buffer
moves a lead by more than the 12 ps between floor and ceiling, so five SRAMs took the longest lead under the
ceiling, below the floor of 56 ps. All are inside the band of 60 +- 20 ps on the estimate. Their extracted leads
are judged in run g4, which has the same settings; ``u_field_sram1`` came to 35.7 ps there, below the band.
