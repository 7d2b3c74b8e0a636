Run r6: shorter clock tree, routed repair stage and leakage recovery
====================================================================

Run r6 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit ae99773. Synthesis and the floorplan were
those of r5 (their input digests were unchanged), and every stage from placement onward ran again with the new
slew and load margins, the new clock tree, the routed repair stage and the leakage recovery. Both sign-off runs
ended in a pass::

    SIGNOFF PASS mistley_tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mistley_tme_recovered: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. The own checks passed on the recovered
database. On the base database they failed in one item, the SRAM input hold aim at FF (see below), so ``make
signoff`` ended with its own FAIL line although both sign-off runs passed.

.. image:: r6/final.png

The picture is the recovered database. It is the same as the base layout, since recovery moves no cell and no
wire.

Clock tree
----------

On r5 every buffer level of the clk tree cost 40 to 48 ps at SS almost regardless of its load, and the engine
branches, 57% of the sinks, were eight levels deep. The free registers were not balanced against the gated
branches and sat 33 to 40 ps earlier, which gave most of the 69 ps of skew.

.. list-table:: r5 clk tree at SS, extracted
   :header-rows: 1

   * - branch
     - sinks
     - cells from port to register
     - mean arrival
   * - engine groups 0 to 3, one clock gate each
     - 3,465
     - 8
     - 369 to 379 ps
   * - select and cost gates (5)
     - 654
     - 8 or 9
     - 345 to 384 ps
   * - free registers
     - 1,994
     - 7
     - 337 ps

The tree is now built from BUFx16f with clusters of up to 30 registers within 40 um, which takes one level off the
engine branches. The tree is timed with a clock-wire estimate fitted to extraction (19.3 ohm/um and 0.115 fF/um),
whose mean error at the registers was within 1.2 ps on r4 and r5 where the M5 figure read 46 ps late. The
clk/axi_clk balance is taken over both corners, and the SRAM leads are aimed at 66 ps at SS with 37 ps of hold
margin on the SRAM inputs at the tree. Clock-gate placement was also tried and dropped, because the tree builder
already places each gate at the centre of its registers.

Repair stage and margins
------------------------

Placement and global-route repair now keep a slew margin of 10% and a load margin of 15%, from the drift to
extraction measured on r4 and r5 (run record r4_repair). The worst slew at SS fell from 315.7 ps to 290.0 ps of
320 ps. The repair stage found the routed database clean and left it unchanged::

    routed_repair: before repair: setup at SS worst 0.6 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst 3.4 ps, total 0.0 ps
    routed_repair: before repair: worst slew 290.0 ps of 320.0, 0 slew misses
    routed_repair: before repair: worst load 14.86 fF of 23.04, 0 capacitance misses, 0 fanout misses
    routed_repair: clean, no timing, slew, capacitance or fanout miss; 5_route.odb is left unchanged

Leakage recovery
----------------

``make recover`` swapped 26,374 cells (sign-off's ``frozen`` figures: 0 added, removed or moved, 0 nets
rerouted) in 261 s. The 338 clock-tree cells and the 6,226 registers were kept as built, so the clock arrivals
that the port budgets count from do not move. The recovery keeps setup at least at the base's own 0.6 ps here,
because the base has less slack than the guard band of 4 ps::

    vt_recover: base: setup 0.6 ps at SS, hold 3.4 ps at FF and 23.9 ps at SS, violations slew 0 capacitance 0
    vt_recover: limits setup 0.6 ps, hold 1.0 ps, no new slew or capacitance violation
    vt_recover: recovered: setup 7.8 ps at SS, hold 10.1 ps at FF and 26.1 ps at SS, violations slew 0 capacitance 0

Vt mix and leakage before recovery (``build/reports/vt_mix_base.txt``)::

    vt_mix: SLVT     2533    5.99%
    vt_mix: LVT      2823    6.68%
    vt_mix: RVT     36928   87.33%
    vt_mix: SRAM        0    0.00%
    vt_mix: leakage            cells        TT uW        SS uW
    vt_mix: clock tree           338         0.17         2.59
    vt_mix: registers           6226         1.70        23.02
    vt_mix: logic              35720        30.52       214.43
    vt_mix: SRAMs                  6       773.40       773.40

and after (``build/reports/vt_mix_recovered.txt``)::

    vt_mix: SLVT      876    2.07%
    vt_mix: LVT       680    1.61%
    vt_mix: RVT     15358   36.32%
    vt_mix: SRAM    25370   60.00%
    vt_mix: leakage            cells        TT uW        SS uW
    vt_mix: clock tree           338         0.17         2.59
    vt_mix: registers           6226         1.70        23.02
    vt_mix: logic              35720        10.13        74.32
    vt_mix: SRAMs                  6       773.40       773.40

Standard-cell leakage fell from 32.4 to 12.0 uW at TT (63%) and from 240.0 to 99.9 uW at SS (58%). The RVT floor
of 35% binds: the recovery stopped at 36.3% RVT with cells still able to move. The SRAM macros' 773 uW comes from
their typical-only views and is the same at every corner, so it is an estimate.

Hand-off views
--------------

``make views VIEWS_VARIANT=recovered`` wrote the views, and ``scripts/check_views.py`` passed on them. Every LEF
pin lies on its planned edge, layer and place in the order, and every Liberty port arc meets its budget at both
corners (the lines without a verdict give the least room left)::

    check_views: ok    lef_ports: 697 signal pins for 697 ports, 0 missing [], 0 not ports [], 0 of another direction []
    check_views: ok    lef_north_pins: 570 pins on M5 and M7, 0 misplaced []
    check_views: ok    lef_west_pins: 127 pins on M4 and M6, 0 misplaced []
    check_views: ok    lib_budgets/slow: 666 port arcs, 0 misses []
    check_views:        slow output setup: 39.6 ps left at hop_data[44]
    check_views: ok    lib_budgets/fast: 666 port arcs, 0 misses []
    check_views:        fast input hold: 33.7 ps left at scan_in[6]
    check_views: ok    lib_fast_corner: 156 clock-to-output delays and latencies, fast over slow 0.47 to 0.64, 0 not faster [], 0.63 V slow and 0.77 V fast
    check_views: all passed

The LEF and both Liberty files were committed in ``views/``, and the ``rebuilt`` check of the recovered
configuration passed against the rebuild of ``make signoff``.

Figures against r5
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6 base
     - r6 recovered
   * - setup at SS (sign-off)
     - +18.5 ps
     - +0.6 ps
     - +7.8 ps
   * - hold at FF (sign-off)
     - +5.7 ps
     - +1.1 ps
     - +8.3 ps
   * - worst slew at SS, limit 320 ps
     - 315.7 ps
     - 290.0 ps
     - 284.3 ps
   * - worst load at SS, limit 23.04 fF
     - 13.50 fF
     - 13.09 fF
     - 12.63 fF
   * - clk mean latency and skew at SS
     - 359.4 and 69.0 ps
     - 313.9 and 47.7 ps
     - 313.7 and 47.9 ps
   * - clk mean latency and skew at FF
     - 194.0 and 37.8 ps
     - 180.1 and 42.7 ps
     - 179.9 and 42.5 ps
   * - axi_clk mean minus clk mean, SS and FF
     - -8.2 and -16.8 ps
     - +7.4 and -14.4 ps
     - +7.5 and -14.3 ps
   * - SRAM leads at SS (60 +- 20)
     - 43.7 to 64.8 ps
     - 45.9 to 68.8 ps
     - 45.8 to 68.5 ps
   * - SRAM leads at FF (35 +- 20)
     - 24.9 to 44.7 ps
     - 31.2 to 54.2 ps
     - 31.1 to 54.1 ps
   * - worst SRAM input hold at FF (aim 17 ps)
     - 5.7 ps
     - 15.2 ps (``u_ctu_sram1``)
     - 22.9 ps
   * - clock pin slew at TT, limit 60 ps
     - 29.0 ps
     - 51.9 ps
     - 51.9 ps
   * - placed standard cells and area
     - 43,103, 6,475 um2
     - 42,284, 6,378 um2
     - 42,284, 6,378 um2
   * - leakage at TT, standard cells and all
     - 31.8 uW, 0.806 mW
     - 32.4 uW, 0.806 mW
     - 12.0 uW, 0.787 mW
   * - power at the sustained workload
     - 72.1 mW
     - 69.5 mW
     - 68.9 mW

Clock-tree figures are from ``scripts/clock_report.tcl`` on the extracted parasitics, slack, slew, load, clock pin
slew and power from sign-off. IR drop stayed at 0.75% and DRC at 0 on both databases.

What the new tree cost
----------------------

Setup and hold of the base database are thinner than on r5, although the tree is 45 ps shorter and 21 ps less
skewed at SS. Repair runs with no setup margin. On r5 the M5 clock-wire estimate read arrivals about 46 ps late, and
extraction then gave setup 18 ps above the global-route figure. With the fitted estimate, extraction agrees with
global route (setup +0.4 ps there, +0.6 ps at sign-off), so the base lands where repair left it. The worst setup
path is the block counter of the picture control (``block_retired`` to ``block_count[31]``). The worst hold path is
the scan input ``scan_in[6]`` into ``u_row_port.out_data[18]``, and hold as a whole fell from +10.1 ps at global
route to +1.1 ps after extraction. The larger clusters also raised the clock pin slew at TT from 29.0 to 51.9 ps,
against a limit of 60 ps.

The SRAM input hold aim of 17 ps at FF is missed on the base by ``u_ctu_sram1`` (15.2 ps). Its branch runs about
106 um from its tap, driven by a BUFx4. Extraction reads that wire at about 0.18 fF/um against the fitted 0.115,
so the branch came out 11 ps slower at FF than estimated (lead 31.2 ps against 42.3 ps at the tree), and the tree's
hold repair had left its inputs at 29.0 ps on the estimate. Every lead is in its band at both corners. After
recovery, which slows data paths only, all six SRAMs keep at least 22.9 ps.

Not done
--------

A stronger driver at the SRAM taps (BUFx16f) and a setup margin in repair, the fixes that the two findings above
point to, were not carried through a routed run before this record.
