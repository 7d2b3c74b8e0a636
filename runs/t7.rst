Trial t7: strong SRAM taps and a setup margin in repair
=======================================================

Trial t7 tests the two fixes that run r6 pointed to, on commit ae99773 with two settings changed in a scratch copy
of the project. Neither change is in the flow of this repository, so ``make`` does not build t7.

- The buffer at the tap of each SRAM branch is a BUFx16f in place of a BUFx4 (``flow/clock_tree_finish.tcl``), so
  that the long branch wires depend less on the wire estimate.
- ``SETUP_SLACK_MARGIN`` is 15 ps in place of 0 (``flow/config.mk``, Placement section), so that repair at
  placement and after the tree leaves room that extraction no longer adds.

It was built with ``make final`` at 6 threads from synthesis to GDS, and judged with ``scripts/clock_report.tcl``
at both corners and ``signoff run signoff/mistley_tme.toml --only timing`` (8 of 8 timing checks passed). No
recovery, views or full sign-off were run on it.

.. list-table::
   :header-rows: 1

   * - figure
     - r6 base
     - t7
   * - setup at SS, global route
     - +0.4 ps
     - +15.1 ps
   * - hold at FF, global route
     - +10.1 ps
     - +10.0 ps
   * - setup at SS, sign-off timing
     - +0.6 ps
     - +23.9 ps
   * - hold at FF, sign-off timing
     - +1.1 ps
     - +2.0 ps
   * - worst SRAM input hold at FF (aim 17 ps)
     - 15.2 ps (``u_ctu_sram1``)
     - 23.9 ps (``u_window_sram0``)
   * - SRAM leads at SS (60 +- 20)
     - 45.9 to 68.8 ps
     - 55.3 to 75.8 ps
   * - SRAM leads at FF (35 +- 20)
     - 31.2 to 54.2 ps
     - 35.7 to 56.2 ps, ``u_field_sram0`` out of band
   * - clk mean latency and skew at SS
     - 313.9 and 47.7 ps
     - 324.3 and 53.3 ps
   * - clk mean latency and skew at FF
     - 180.1 and 42.7 ps
     - 187.6 and 42.6 ps
   * - axi_clk mean minus clk mean, SS and FF
     - +7.4 and -14.4 ps
     - -2.8 and -21.8 ps
   * - cell and macro area after the final report
     - 13,797 um2
     - 13,812 um2

Both fixes did what they were meant to. The tree's hold repair reached its SRAM margin (37.1 ps on the estimate,
against 29.0 ps on r6), every SRAM input kept at least 23.9 ps of hold after extraction, and setup gained 23 ps
for 15 um2 of cells. The stronger taps also made the SRAM branches earlier, and ``u_field_sram0``'s lead at FF
came out 1.2 ps above its band (56.2 ps against 55), so the clock report fails on t7 at FF. The tap choice aims at
66 ps at SS, and with the faster branch the FF lead now needs a bound of its own in that choice. Hold at FF is
still thin (+2.0 ps), on a scan input as in r6.
