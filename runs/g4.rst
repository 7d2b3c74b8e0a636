Run g4: chain ends with slack at their pins, SRAM leads aimed lower, end flops named by the Vt-swap stage
=========================================================================================================

Run g4 is ``make g1250 THREADS=8`` from placement to GDS on run g1's synthesis and floorplan (their inputs were
unchanged), followed by ``make g1250-recover``, the views, the Vt-mix reports, the own checks and the sign-off of
both databases, the recovered one with ``--record``. Every stage ran with the flow of commit 10c49c2. The final
stage ran three times: first without the end-flop naming of the Vt-swap stage, then with a version of it that
looked the end register up by its name without the escapes of its brackets and so found none (both failed with
the misses left), and last as committed (section Routing, repair and the Vt-swap stage). The routed repair gave
the same figures each time.

.. image:: g4/final.png

What changed from g2
--------------------

- ``flow/g1250/place_stitch.tcl`` takes, for each chain, the nearest register with a reset whose D and Q pins keep
  at least 150 ps of setup slack after global placement (run record g3).
- ``flow/g1250/place_ports.tcl`` moves each chain's last register and its ``scan_out`` buffer to the ``scan_out``
  pin, as it does for the control ports.
- The SRAM lead is aimed at 62 ps and held to 56 to 68 ps at SS on the tree's estimate (``flow/config_1250.mk``).
- ``flow/g1250/final_vt_eco.tcl`` swaps a failing path's end register one flavour faster when every logic cell on
  the path is already SLVT.

The stitch's picks, with their slack when picked and their distance from the pin before the move::

    place_stitch: chain 0 ends on u_picture_control.settle_count\[0\]$_SDFFE_PP0P_, taken from position 7 of chain 5, 86.9 um from scan_out[0], slack 185.7 ps
    place_stitch: chain 1 ends on u_picture_control.settle_count\[1\]$_SDFFE_PP1P_, taken from position 7 of chain 5, 88.0 um from scan_out[1], slack 181.4 ps
    place_stitch: chain 2 ends on u_picture_control.start_ignored$_SDFFE_PN0P_, taken from position 775 of chain 5, 135.2 um from scan_out[2], slack 390.6 ps
    place_stitch: chain 3 ends on u_picture_control.picture_active$_SDFFE_PN0P_, taken from position 772 of chain 5, 138.7 um from scan_out[3], slack 211.2 ps
    place_stitch: chain 4 ends on u_picture_control.picture_start$_SDFF_PN0_, taken from position 748 of chain 5, 150.5 um from scan_out[4], slack 181.6 ps
    place_stitch: chain 5 ends on u_chain_sequencer.turnaround_sample_valid$_SDFF_PN0_, taken from position 134 of chain 7, 166.2 um from scan_out[5], slack 154.8 ps
    place_stitch: chain 6 ends on u_search.u_sequencer.win_rd_addr\[5\]$_SDFFE_PN0P_, taken from position 195 of chain 6, 169.1 um from scan_out[6], slack 199.8 ps
    place_stitch: chain 7 ends on u_ctu_loader.admit_row\[0\]$_SDFFE_PN0P_, taken from position 630 of chain 6, 191.1 um from scan_out[7], slack 166.7 ps
    place_ports: 49 cells moved to the control ports

The chains hold 780, 780, 779, 779, 779, 774, 777 and 778 registers (spread 0.8%).

After the tree and at global route
----------------------------------

The tree's repair ended at -17.7 ps of setup (total -178.4 ps) and +18.6 ps of hold, against -19.2 ps in g2 and
-69.7 ps in g3. The path classes at SS on the tree's database (``make g1250-classes CLASSES_STAGE=4_cts``)::

    path_classes: class ports          failing     9  near   117  worst   -19.5 ps  hop_ready -> u_result_queue.hop_data[40]$_DFFE_PP_/D
    path_classes: class crossings      failing     0  near    32  worst    21.6 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_axi_regs.s_axi_rdata[1]$_SDFFE_PN0P_/D
    path_classes: class reset_fanout   failing     0  near    26  worst    12.5 ps  u_core_reset.rst_n_q$_DFF_P_/QN -> u_ctu_loader.beats_left[14]$_SDFFE_PN0P_/D
    path_classes: class sram_inputs    failing    11  near     9  worst   -18.9 ps  u_field_loader.read_pointer[1]$_SDFFE_PN0P_/QN -> u_field_sram0.u_macro/addr_in[0]
    path_classes: class array_stages   failing     0  near   779  worst    12.0 ps  u_search.first_stage[4]$_SDFF_PN0_/QN -> u_search.g_group[3].g_engine[3].u_engine.sad[13]$_DFF_P_/D
    path_classes: class select_update  failing     0  near   262  worst     6.6 ps  u_search.g_group[0].g_engine[2].u_engine.sad[1]$_DFF_P_/QN -> u_search.u_select.group_key[52]$_DFF_P_/D
    path_classes: class other          failing     0  near   279  worst     9.3 ps  u_ctu_loader.admit_row[0]$_SDFFE_PN0P_/QN -> u_ctu_loader.admit_row[4]$_SDFFE_PN0P_/D
    path_classes: port scan_out         output worst    73.4 ps at scan_out[0]

SLVT was 7.01% and LVT 9.40% of the standard cells after the tree's repair. The SRAM leads on the tree's estimate
were 63.3, 45.9, 48.8, 44.4, 56.1 and 51.9 ps at SS (CTU 0 and 1, field 0 and 1, window 0 and 1); one delay buffer
steps past the window of 56 to 68 ps, so four of them took the longest lead under the ceiling.

Global route ended at -9.1 ps of setup (total -63.6 ps) and +10.1 ps of hold, with no overflow. Usage was 33.3% on
M2, 32.3% on M3 and 16.8% on M4, as in g2.

Routing, repair and the Vt-swap stage
-------------------------------------

Detailed routing left 0 violations. The routed repair::

    routed_repair: before repair: setup at SS worst -1.6 ps, total -1.6 ps
    routed_repair: before repair: hold at FF worst 6.4 ps, total 0.0 ps
    routed_repair: before repair: worst slew 337.9 ps of 320.0, 15 slew misses
    routed_repair: 7 cells added, 2 resized, 0 removed, 31 nets changed
    routed_repair: after repair: setup at SS worst -1.6 ps, total -2.4 ps
    routed_repair: after repair: hold at FF worst 10.0 ps, total 0.0 ps
    routed_repair: after repair: worst slew 271.9 ps of 320.0, 0 slew misses

The two misses left were ``hop_ready`` into ``u_result_queue.hop_data[43]`` and ``[40]``. Every logic cell on them
was already SLVT, and the capturing registers sit on a leaf about 30 ps earlier than the mean arrival::

    hop_ready (in)                               763.56
    input216/Y (BUFx6f_ASAP7_75t_SL)             781.58
    _49364_/Y (OA21x2_ASAP7_75t_SL)              824.61
    place6940/Y (BUFx12f_ASAP7_75t_SL)           881.97
    rebuffer9474/Y (BUFx12f_ASAP7_75t_SL)        901.35
    rebuffer9442/Y (BUFx6f_ASAP7_75t_SL)         939.15
    _49452_/Y (OA211x2_ASAP7_75t_SL)             987.07
    place6723/Y (BUFx6f_ASAP7_75t_SL)           1016.32
    _49453_/Y (AO21x1_ASAP7_75t_SL)             1043.36
    u_result_queue.hop_data[43]/D (SDFHx1, RVT) 1043.39   clock at 1088.90, setup 19.12, slack -1.61

The first final stage therefore failed with 0 cells to swap. The Vt-swap stage now names such an end and swaps its
scan flop one flavour faster; the second final stage gave::

    final_vt_eco: round 1: 6 endpoints below 5 ps, 6 cells to swap
    final_vt_eco: round 2: 2 endpoints below 5 ps, 2 cells to swap
    final_vt_eco: round 3: 1 endpoints below 5 ps, 0 cells to swap
    final_vt_eco: u_result_queue.hop_data\[33\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
    final_vt_eco: u_result_queue.hop_data\[34\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
    final_vt_eco: u_result_queue.hop_data\[40\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
    final_vt_eco: u_result_queue.hop_data\[41\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
    final_vt_eco: u_result_queue.hop_data\[42\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L
    final_vt_eco: u_result_queue.hop_data\[43\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL
    final_vt_eco: after 6 swaps: setup at SS worst 4.5 ps, total 0.0 ps, hold at FF worst 8.4 ps, 0 slew and 0 capacitance misses

No wire changed, and every signal net kept its wires. The six registers are the only registers of the grade that
are not RVT.

Recovery, views and own checks
------------------------------

``make g1250-recover`` swapped the routed database to higher-Vt flavours in 404 s::

    vt_recover: recovered: setup 5.6 ps at SS, hold 8.3 ps at FF and 24.8 ps at SS, violations slew 0 capacitance 0
    vt_recover: SLVT     2358    5.28%
    vt_recover: LVT      1265    2.83%
    vt_recover: RVT     19004   42.54%
    vt_recover: SRAM    22046   49.35%

The grade's LEF again differed from the committed one only in the lower edge of the block-wide obstructions
(0.037 um from the south edge, against 0.085 um in g2 and 0.175 um as released), which follows the lowest shape
of each run; the committed ``views/g1250/mistley_tme.lef`` is now g4's. The Liberty views, the chain order and the
two Vt-mix reports in ``views/g1250/`` are g4's too.

``scripts/check_views.py`` passed every item; all 666 port arcs keep their budgets at SS and at FF::

    check_views: ok    lib_budgets/slow: 666 port arcs, 0 misses []
    check_views:        slow output setup: 20.4 ps left at hop_valid
    check_views:        slow input setup: 76.0 ps left at hop_ready
    check_views: all passed

Own checks on ``g1250_recovered``: the four-state simulation of the grade's RTL and of the recovered netlist
passed, the scan shift simulation passed end to end and on all 6,227 cells against the view, and the Vt mix
(SLVT 5.28%, RVT 42.54%), the floorplan check (chains 780/780/779/779/779/774/777/778, 0.5% from the mean) and the
clock report at FF passed. The clock report at SS failed one item::

    clock_report: clk          6114    308.1    325.1    343.4     35.3
    clock_report: ok    axi_clk mean minus clk mean 9.2 ps (within 30)
    clock_report: ok    u_ctu_sram0.u_macro lead 67.3 ps (60 +- 20 at slow)
    clock_report: ok    u_ctu_sram1.u_macro lead 41.0 ps (60 +- 20 at slow)
    clock_report: ok    u_field_sram0.u_macro lead 49.8 ps (60 +- 20 at slow)
    clock_report: FAIL  u_field_sram1.u_macro lead 35.7 ps (60 +- 20 at slow)
    clock_report: ok    u_window_sram0.u_macro lead 56.9 ps (60 +- 20 at slow)
    clock_report: ok    u_window_sram1.u_macro lead 56.5 ps (60 +- 20 at slow)

At FF every lead is in its band (23.1 to 42.3 ps against 35 +- 20) and the SRAM inputs keep 27.9 to 58.8 ps of
hold. ``u_field_sram1`` was set at 44.4 ps on the tree's estimate, with two delay buffers, and extraction read it
8.7 ps shorter; in g2 the miss went the other way (``u_ctu_sram1`` 81.3 ps). It stays listed in
``signoff/pending`` (``clock-report-g1250``). The same item fails on ``g1250`` (35.9 ps).

Sign-off
--------

``signoff run signoff/mistley_tme_1250.toml --record -D variant=g1250_recovered -j 8`` wrote the grade's rows of
``runs/signoff.csv`` and passed 30 checks. It failed ``record`` only because ``signoff/pending`` still held the row
for the missing record when it started::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mistley_tme_1250:record: remove the row
    SIGNOFF FAIL mistley_tme_1250 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

With the row removed, the run without ``--record`` gave::

    SIGNOFF PASS mistley_tme_1250: 31 passed; not applicable: antenna, levels, faults
    figures: ... cell_area_um2=6584.5 wire_length_um=3.025e+05 power_mw=82.119 period_ns=0.8 setup_slack_ns=0.007994 hold_slack_ns=0.008275

Worst paths at sign-off: setup at SS +8.0 ps, ``hop_ready`` to ``u_result_queue.hop_data[43]`` (SLVT flop); hold at
FF +8.3 ps, ``u_result_queue.hop_data[40]`` (SLVT flop) to the scan input of ``u_ctu_port.skid_data[97]``; output
setup at SS +33.6 ps (``ctu_ready``); ``scan_out[7]`` in shift mode +4.77 ns. ``frozen`` held ports, pins, pin
order and outline against eco2 (0 changes each), LVS found 0 opens and 0 shorts in 46,037 nets, DRC passed, and
``equiv`` proved the grade equal to its synthesized RTL (2 of 19,899 compare points on 20,000 random cycles).

The sign-off of ``g1250``, the database before recovery (``-D variant=g1250 -j 5``), passed 30 checks: setup
+7.3 ps, hold +8.4 ps, 82.60 mW. It failed ``record`` on the same stale pending row alone, while 16 of its 17
record items matched the recovered database's rows. Its rerun without that row gave SIGNOFF PASS (31 checks,
setup +7.3 ps, hold +8.4 ps). ``signoff run --release`` on ``g1250_recovered`` gave SIGNOFF PASS (31 checks). The
four-state simulation of the ``g1250`` netlist passed, and its own checks failed the same SS lead
(``u_field_sram1`` 35.9 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - eco2 at 941 ps (run e2)
     - g1250_recovered at 800 ps (run g2)
     - g1250_recovered at 800 ps (run g4)
   * - setup at SS, hold at FF
     - +10.5 ps, +12.4 ps
     - +6.6 ps, +9.8 ps
     - +8.0 ps, +8.3 ps
   * - worst slew and load at SS
     - 267.7 ps, 12.61 fF
     - (run g2)
     - 266.6 ps, 13.00 fF
   * - port arcs in the Liberty view at SS (worst output, worst input)
     - all within budget
     - ``scan_out[3]`` -6.4 ps, ``scan_out[4]`` -4.3 ps
     - all within budget: ``hop_valid`` +20.4 ps, ``hop_ready`` +76.0 ps
   * - standard cells, area, utilization with macros
     - 42,505, 6,397 um2, 54.8%
     - 44,512, 6,569 um2, (not read)
     - 44,673, 6,584.5 um2, 55.5%
   * - Vt mix after recovery (SLVT, LVT, RVT, SRAM)
     - 1.97%, 2.93%, 39.06%, 56.04%
     - 4.10%, 2.89%, 41.82%, 51.18%
     - 5.28%, 2.83%, 42.54%, 49.35%
   * - Vt mix before recovery (SLVT, LVT, RVT)
     - see ``views/vt_mix_base.txt``
     - 8.88%, 9.60%, 81.53%
     - 8.20%, 9.75%, 82.05%
   * - standard-cell leakage at TT, before and after recovery
     - 33.0 uW, 12.3 uW
     - 49.6 uW, 24.5 uW
     - 47.0 uW, 29.5 uW
   * - power at TT (workload), IR drop
     - 68.95 mW, 0.75%
     - 81.94 mW, 0.89%
     - 82.12 mW, 1.07% (VDD), 1.00% (VSS)
   * - clock tree at SS: clk mean, skew; axi_clk minus clk
     - 323.1 ps, 47.8 ps; -2.4 ps
     - 321.3 ps, 51.8 ps; -8.8 ps
     - 325.1 ps, 35.3 ps; +9.2 ps
   * - SRAM leads at SS
     - in band
     - 65.1 to 81.3 ps (one out)
     - 35.7 to 67.3 ps (one out)
   * - clock pin slew at TT
     - 54.1 ps
     - 51.7 ps
     - 56.5 ps
   * - wire length
     - (run e2)
     - 300,551 um
     - 302,499 um

Not done
--------

- ``u_field_sram1``'s SRAM lead at SS stays out of its band. A finer step of the lead than one delay buffer (for
  example the size of the drive buffer beside the SRAM) has not been tried.
- The registers that ``hop_ready`` enables still sit on a leaf about 30 ps earlier than the mean arrival; the six
  end flops in LVT and SLVT make up for it.
