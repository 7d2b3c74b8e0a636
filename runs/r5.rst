Run r5: first signed-off database
=================================

Run r5 is ``make final`` at 8 threads on commit b5ff5aa, every stage from synthesis to GDS in one invocation
(about 45 minutes, 22 of them in detailed routing). A full ``signoff run signoff/mistley_tme.toml --record`` on
it ended::

    SIGNOFF PASS mistley_tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``. ``make signoff THREADS=8`` on a fresh
clone of commit 0262da0 rebuilt the same database (its global-route summary is identical) and ended SIGNOFF PASS
in 61 minutes, with ``record`` passing on all 16 figures. The project's own checks (``make
own-checks``) passed on the same database: four-state reset simulation, scan shift simulation of all eight chains,
Vt mix, clock report at SS and FF, and the floorplan check.

.. image:: r5/final.png

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other
   * - clock tree, after repair
     - -0.6 ps
     - +19.9 ps
     - placement parasitics, clock wires on M5
   * - global route
     - +0.1 ps
     - +14.6 ps
     - overflow 0, M2 32.0%, M3 31.5%, M4 17.2% of resources used
   * - detailed route
     -
     -
     - 0 violations
   * - final, extracted
     - +11.0 ps
     - +5.7 ps
     - SPEF read for each corner

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and shift, SS
     - +18.5 ps (func), +4,653 ps (shift)
   * - hold slack, FF
     - +5.7 ps
   * - placed standard cells
     - 43,103 (without fill, decap and taps), 6,475 um2
   * - utilization with macros
     - 55.1% (53.26% at floorplan)
   * - router violations and DRC
     - 0 and 0 (19,964 markers in rules that stock blocks break too, not judged)
   * - power at the sustained workload, typical corner
     - 72.1 mW, of which 44.2 mW in the SRAMs and 0.81 mW leakage
   * - static IR drop
     - 0.75% (5.3 mV)
   * - clock skew, port skew, clock latency (SS)
     - 69 ps, 41 ps, 359 ps
   * - wire length
     - 294,172 um, 436,805 vias

Clock report (``scripts/clock_report.tcl``, extracted parasitics)::

    clock_report: clk          6113    318.5    359.4    387.5     69.0
    clock_report: axi_clk       113    349.0    351.1    353.9      5.0
    clock_report: ok    axi_clk mean minus clk mean -8.2 ps (within 30)
    clock_report: ok    u_field_sram0.u_macro lead 64.8 ps (60 +- 20 at slow)
    clock_report: ok    u_ctu_sram1.u_macro lead 24.9 ps (35 +- 20 at fast)

Vt mix before recovery (``scripts/vt_mix.tcl``)::

    vt_mix: RVT     37790   87.67%
    vt_mix: LVT      2847    6.61%
    vt_mix: SLVT     2466    5.72%

SRAM figures rest on the typical-only views of the fakeram models with a 10% derate, and their power on the
specification's figures, so timing through the SRAMs, power and IR drop are estimates.

Not done on r5
--------------

No leakage-recovery stage was run, because the mix before recovery already meets the specification. The hand-off
views (``make views``) were written from r5 but are not compared by sign-off, since no ``[[rebuilt]]`` entry names
them.
