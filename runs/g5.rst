Run g5: the SRAM lead trimmed by the size of the buffer beside each SRAM (final stage failed)
=============================================================================================

Run g5 is ``make g1250 THREADS=8`` with the flow of commit e3e6e68, which is run g4's flow with one setting added:
``SRAM_LEAD_DRIVES`` in ``flow/config_1250.mk``. It ran from synthesis in an empty build folder. A first start of
the same run was stopped by a restart of the machine during detailed routing; the second start, whose figures are
given here, repeated the first one's figures at every stage that the first had reached (tree and global route). It
is the third attempt at the SRAM lead, after g2 (``u_ctu_sram1`` 81.3 ps) and g4 (``u_field_sram1`` 35.7 ps).

Every SRAM lead came into its band after extraction, but the final stage failed: after the routed repair and the
Vt-swap stage, ``hop_ready`` into ``u_result_queue.hop_data[42]`` still missed setup by 2.7 ps. So g5 has no final
database, and recovery, views, own checks and sign-off were not run on it. The grade is built as in run g4 again
(``SRAM_LEAD_DRIVES`` is empty from the next commit on), and the lead stays listed in ``signoff/pending``.

.. image:: g5/routed.png

The picture is the routed repair's database (``5_4_repair_failed.odb``), the last database that the run wrote.

What changed from g4
--------------------

- ``flow/clock_tree_finish.tcl`` takes an optional list of buffers, ``SRAM_LEAD_DRIVES``. Once a SRAM's branch and
  its delay buffers are chosen, it puts each listed buffer in place of the BUFx4 beside the SRAM's clock pin, reads
  the lead at SS and FF on the tree's estimate, and keeps the buffer whose SS lead is nearest the aim of 62 ps with
  both leads under their ceilings (68 ps at SS, 50 ps at FF), or the BUFx4 where none is.
- ``flow/config_1250.mk`` lists BUFx4f, BUFx5, BUFx6f, BUFx8, BUFx10 and BUFx12f (all RVT). They are all at least as
  strong as the BUFx4, so the clock pin's slew gets no worse. The released flow sets no list and is unchanged.

The reason is the step of the trim. A BUFx2 delay buffer moves the lead by about 24 ps at SS, twice the window of
56 to 68 ps, so in g4 four SRAMs took the longest lead under the ceilings instead. On g4's tree database, one
SRAM's lead read 29.7 ps with a BUFx2 beside it, 57.5 with a BUFx3, 59.8 with a BUFx4, 69.6 with a BUFx4f, 72.1
with a BUFx5, 82.9 with a BUFx6f, 80.8 with a BUFx8, 86.7 with a BUFx10 and 90.3 with a BUFx12f. The buffer's size
is therefore a step of 2 to 11 ps.

The tree
--------

Synthesis, floorplan and placement had the inputs of g4, and the tree's estimate of each lead before the new step
equals g4's (63.3, 45.9, 48.8, 44.4, 56.1 and 51.9 ps). The step then kept these buffers::

    clock_tree_finish: u_ctu_sram0.u_macro on clk_regs with 1 delay buffers, arrival 248.4 ps, registers around it 311.7 ps, lead 63.3 ps at SS, 39.8 ps at FF
    clock_tree_finish: u_ctu_sram1.u_macro keeps a BUFx5_ASAP7_75t_R beside it
    clock_tree_finish: u_ctu_sram1.u_macro on net9294 with 2 delay buffers, arrival 253.9 ps, registers around it 312.1 ps, lead 58.2 ps at SS, 32.5 ps at FF
    clock_tree_finish: u_field_sram0.u_macro keeps a BUFx5_ASAP7_75t_R beside it
    clock_tree_finish: u_field_sram0.u_macro on net9294 with 2 delay buffers, arrival 257.6 ps, registers around it 318.7 ps, lead 61.1 ps at SS, 43.9 ps at FF
    clock_tree_finish: u_field_sram1.u_macro keeps a BUFx8_ASAP7_75t_R beside it
    clock_tree_finish: u_field_sram1.u_macro on net9294 with 2 delay buffers, arrival 258.0 ps, registers around it 323.5 ps, lead 65.4 ps at SS, 43.4 ps at FF
    clock_tree_finish: u_window_sram0.u_macro keeps a BUFx4f_ASAP7_75t_R beside it
    clock_tree_finish: u_window_sram0.u_macro on clk_regs with 1 delay buffers, arrival 256.6 ps, registers around it 322.5 ps, lead 65.9 ps at SS, 41.2 ps at FF
    clock_tree_finish: u_window_sram1.u_macro keeps a BUFx4f_ASAP7_75t_R beside it
    clock_tree_finish: u_window_sram1.u_macro on clknet_0_clk with 1 delay buffers, arrival 261.5 ps, registers around it 323.2 ps, lead 61.7 ps at SS, 38.7 ps at FF

``u_ctu_sram0`` kept its BUFx4, because every stronger buffer took it over 68 ps. On the estimate the leads were
58.2 to 65.9 ps, all inside the window, against 44.4 to 63.3 ps in g4.

The tree's repair ended at -17.7 ps of setup (total -184.8 ps), +18.6 ps of hold and 36.9 ps of SRAM input hold,
as in g4. SLVT was 7.04% and LVT 9.43% of the 44,184 standard cells. The path classes at SS on the tree's database
(``make g1250-classes CLASSES_STAGE=4_cts``)::

    path_classes: class ports          failing     9  near   117  worst   -19.5 ps  hop_ready -> u_result_queue.hop_data[40]$_DFFE_PP_/D
    path_classes: class crossings      failing     0  near    32  worst    21.6 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_axi_regs.s_axi_rdata[1]$_SDFFE_PN0P_/D
    path_classes: class reset_fanout   failing     0  near    26  worst    12.5 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_ctu_loader.beats_left[14]$_SDFFE_PN0P_/D
    path_classes: class sram_inputs    failing    11  near    10  worst   -18.5 ps  u_field_loader.read_pointer[0]$_SDFFE_PN0P_/QN -> u_field_sram0.u_macro/addr_in[0]
    path_classes: class array_stages   failing     0  near   779  worst    12.0 ps  u_search.first_stage[4]$_SDFF_PN0_/QN -> u_search.g_group[3].g_engine[3].u_engine.sad[13]$_DFF_P_/D
    path_classes: class select_update  failing     0  near   262  worst     6.6 ps  u_search.g_group[0].g_engine[2].u_engine.sad[1]$_DFF_P_/QN -> u_search.u_select.group_key[52]$_DFF_P_/D
    path_classes: class other          failing     0  near   278  worst     9.3 ps  u_ctu_loader.admit_row[0]$_SDFFE_PN0P_/QN -> u_ctu_loader.admit_row[4]$_SDFFE_PN0P_/D

Global route ended at -8.5 ps of setup (total -53.4 ps) and +10.2 ps of hold, with no overflow (g4: -9.1 ps).

Routing, repair and the Vt-swap stage
-------------------------------------

Detailed routing left 0 violations. The routed repair::

    routed_repair: before repair: setup at SS worst -7.3 ps, total -11.8 ps
    routed_repair: before repair: hold at FF worst 5.1 ps, total 0.0 ps
    routed_repair: before repair: worst slew 308.8 ps of 320.0, 0 slew misses
    routed_repair: 8 cells added, 2 resized, 0 removed, 33 nets changed
    routed_repair: detailed route left 0 violations
    routed_repair: after repair: setup at SS worst -8.8 ps, total -18.6 ps
    routed_repair: after repair: hold at FF worst 10.4 ps, total 0.0 ps
    routed_repair: after repair: worst slew 288.1 ps of 320.0, 0 slew misses

Every miss left was ``hop_ready`` into ``u_result_queue.hop_data``, with all its logic SLVT (g4 had -1.6 ps at this
point). The Vt-swap stage named the eight end flops and swapped them::

    final_vt_eco: round 1: 8 endpoints below 5 ps, 8 cells to swap
    final_vt_eco: round 2: 7 endpoints below 5 ps, 7 cells to swap
    final_vt_eco: round 3: 3 endpoints below 5 ps, 0 cells to swap
    final_vt_eco: after 8 swaps: setup at SS worst -2.7 ps, total -2.7 ps, hold at FF worst 7.2 ps, 0 slew and 0 capacitance misses
    Error: final_vt_eco.tcl, 146 final_vt_eco: misses remain after the swaps

Seven flops went to SLVT and ``hop_data[47]`` to LVT. The worst path after the swaps::

    clock clk (rise edge), clock network delay (propagated)       360.87
    input external delay 400.00                                    760.87
    hop_ready (in)                                                 764.08
    input216/Y (BUFx6f_ASAP7_75t_SL)                               782.11
    _49364_/Y (OA21x2_ASAP7_75t_SL)                                825.23
    place6940/Y (BUFx12f_ASAP7_75t_SL)                             882.81
    rebuffer9475/Y (BUFx12f_ASAP7_75t_SL)                          902.14
    rebuffer9442/Y (BUFx6f_ASAP7_75t_SL)                           944.22
    _49457_/Y (OA211x2_ASAP7_75t_SL)                               994.01
    place6722/Y (BUFx6f_ASAP7_75t_SL)                             1026.69
    _49458_/Y (AO21x1_ASAP7_75t_SL)                               1051.51
    u_result_queue.hop_data[42]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1051.54
    clock at 1089.72, uncertainty -28.00, setup -12.83, required   1048.89, slack -2.65

The port budget counts from the mean clock arrival, which the constraints take at a register whose late arrival is
360.9 ps, while ``hop_data[42]`` sits on ``clknet_leaf_48_clk_regs``, whose early arrival is 289.7 ps. With the
derates, 71 ps of the cycle go to that spread, and 287 ps to the enable cone from the port to the D pin, which
fans out from one gate to the 64 ``hop_data`` registers under their pins. The tree's change moved this path by
about 6 ps against g4, more than it had to spare. The leaves near ``u_result_queue`` arrive at 343 to 353 ps (late,
against 345.9 ps for leaf 48 and 337 to 374 ps over all leaves), so moving the failing ends to a later neighbour
leaf would gain about 7 ps and cost the same on their ``hop_data`` output arcs. That was read, not tried.

The SRAM leads after extraction
-------------------------------

The clock report (``scripts/clock_report.tcl``) was run at SS and FF on the routed repair's database with its
extracted parasitics (``5_4_repair_after.spef``), since no final database exists::

    clock_report: clk          6114    307.9    325.1    343.5     35.5
    clock_report: ok    axi_clk mean minus clk mean 9.4 ps (within 30)
    clock_report: ok    u_ctu_sram0.u_macro lead 68.1 ps (60 +- 20 at slow)
    clock_report: ok    u_ctu_sram1.u_macro lead 54.4 ps (60 +- 20 at slow)
    clock_report: ok    u_field_sram0.u_macro lead 62.5 ps (60 +- 20 at slow)
    clock_report: ok    u_field_sram1.u_macro lead 57.0 ps (60 +- 20 at slow)
    clock_report: ok    u_window_sram0.u_macro lead 67.1 ps (60 +- 20 at slow)
    clock_report: ok    u_window_sram1.u_macro lead 65.8 ps (60 +- 20 at slow)
    clock_report: PASS

At FF the leads were 42.9, 29.4, 46.5, 38.9, 41.9 and 41.7 ps (35 +- 20), axi_clk ran 14.9 ps ahead of clk, and the
SRAM inputs kept 21.2 to 47.2 ps of hold against the 17 ps that the report asks; it passed too. Extraction read the
leads 8.4 ps shorter to 4.8 ps longer than the tree's estimate, so the window of 56 to 68 ps on the estimate kept
every lead inside 60 +- 20. The report was not run on a recovered database, but recovery leaves the clock tree's
RVT cells as they are.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - g4 (leads read on its recovered final database)
     - g5 (leads read on its routed repair's database)
   * - SRAM leads at SS on the tree's estimate
     - 44.4 to 63.3 ps
     - 58.2 to 65.9 ps
   * - SRAM leads at SS after extraction
     - 35.7 to 67.3 ps (one out of band)
     - 54.4 to 68.1 ps (all in band)
   * - SRAM leads at FF after extraction
     - 23.1 to 42.3 ps
     - 29.4 to 46.5 ps
   * - SRAM input hold at FF
     - 27.9 to 58.8 ps
     - 21.2 to 47.2 ps
   * - clk mean and skew at SS; axi_clk minus clk
     - 325.1 ps, 35.3 ps; +9.2 ps
     - 325.1 ps, 35.5 ps; +9.4 ps
   * - setup after the tree, at global route, after the routed repair
     - -17.7, -9.1, -1.6 ps
     - -17.7, -8.5, -8.8 ps
   * - setup after the Vt-swap stage
     - +4.5 ps (six end flops swapped)
     - -2.7 ps (eight end flops swapped, none left to swap)
   * - hold at FF after the routed repair
     - +10.0 ps
     - +10.4 ps

Not done
--------

- g5 has no final database, so recovery, GDS, views, own checks and sign-off did not run on it.
- The ``hop_ready`` paths into ``u_result_queue`` are the grade's weak point: they missed after the routed repair in
  g2, g4 and g5 with every logic cell SLVT, and in g4 and g5 only LVT and SLVT end flops brought them near. A fix
  at the cause shortens the enable cone from ``hop_ready`` to the 64 ``hop_data`` registers, for example by a
  change of the result queue's RTL; it has not been tried, and neither has the move of the ends to a later leaf.
- The setting of this run was not combined with such a fix, so no signed-off database has every SRAM lead in band.
