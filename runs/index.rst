Runs
====

Each run names the commit whose RTL and flow it used. Timing is at SS with 5% OCV and the specification's
uncertainty. Hold is at FF. Placement runs use ideal clocks and placement parasitics, and routed runs give sign-off's figures on
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - standard-cell area
   * - p2
     - b87ade6
     - detailed placement
     - -59 ps
     - -262 ps
     - met
     - 0
     - not run
     - 6,045 um2
   * - p3
     - 2b38a7b
     - detailed placement
     - +26 ps
     - 0
     - +17.8 ps
     - not run
     - not run
     - 6,085 um2
   * - r3
     - 2b38a7b
     - detailed route, 2 violations
     - +1.6 ps (global route)
     - 0
     - +10.0 ps (global route)
     - 0
     - 2 (router)
     - 6,430 um2
   * - r4
     - 2b38a7b
     - GDS, sign-off FAIL
     - +12.5 ps
     - 0
     - -7.7 ps
     - 0
     - 0
     - 6,432 um2
   * - r5
     - b5ff5aa
     - GDS, SIGNOFF PASS
     - +18.5 ps
     - 0
     - +5.7 ps
     - 0
     - 0
     - 6,475 um2
   * - r4 repair
     - 53721cd (stage), r4's database
     - routed repair of r4, sign-off timing only
     - +9.9 ps
     - 0
     - +9.6 ps
     - 0
     - 0 (router)
     - r4 and 37 buffers
   * - r6
     - ae99773
     - GDS, SIGNOFF PASS
     - +0.6 ps
     - 0
     - +1.1 ps
     - 0
     - 0
     - 6,378 um2
   * - r6 recovered
     - ae99773
     - Vt swap of r6, SIGNOFF PASS
     - +7.8 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 6,378 um2
   * - t7 (trial)
     - ae99773 with two settings changed
     - GDS, sign-off timing only
     - +23.9 ps
     - 0
     - +2.0 ps
     - 0
     - 0
     - 13,812 um2 with macros
   * - r7
     - 446f7e7 to detailed route, b76dbbe from the repair stage
     - GDS, SIGNOFF PASS
     - +16.0 ps
     - 0
     - +9.6 ps
     - 0
     - 0
     - 6,396 um2
   * - r7 recovered
     - b76dbbe
     - Vt swap of r7, SIGNOFF PASS
     - +13.9 ps
     - 0
     - +12.3 ps
     - 0
     - 0
     - 6,396 um2
   * - e1 base and recovered
     - 5eb98fe (the released RTL and scripts of b76dbbe)
     - rebuild of r7 from synthesis, SIGNOFF PASS
     - +16.0 ps, +13.9 ps
     - 0
     - +9.6 ps, +12.3 ps
     - 0
     - 0
     - 6,396 um2
   * - e1
     - 5eb98fe
     - change 1 on the recovered database, SIGNOFF PASS
     - +10.7 ps
     - 0
     - +12.4 ps
     - 0 (9 cells added, 21 nets routed)
     - 0
     - 6,397 um2
   * - release 1.2
     - 6fe06da
     - ``make signoff`` from a clean checkout: base, recovered and eco1 from synthesis, SIGNOFF PASS on each
     - +16.0 ps, +13.9 ps, +10.7 ps
     - 0
     - +9.6 ps, +12.3 ps, +12.4 ps
     - 0
     - 0
     - 6,396 um2, 6,396 um2, 6,397 um2
   * - e2
     - 7952b76
     - change 2 on the eco1 database, metal only, SIGNOFF PASS
     - +10.5 ps
     - 0
     - +12.4 ps
     - 0 (0 cells added, 15 nets routed)
     - 0
     - 6,397 um2
   * - release 1.3
     - 2cfface
     - ``make signoff`` from a clean checkout: base, recovered, eco1 and eco2 from synthesis, SIGNOFF PASS on each
     - +16.0 ps, +13.9 ps, +10.7 ps, +10.5 ps
     - 0
     - +9.6 ps, +12.3 ps, +12.4 ps, +12.4 ps
     - 0
     - 0
     - 6,396 um2, 6,396 um2, 6,397 um2, 6,397 um2
   * - g1
     - f4b3412 (without flow/g1250/place_*.tcl)
     - 1.25 GHz grade, change 1 revision at 800 ps, global route (stopped in detailed route)
     - -3.9 ps (global route)
     - -5.5 ps
     - +10.1 ps (global route)
     - 0
     - not run
     - 6,531 um2 (after the tree)
   * - g2 recovered
     - f4b3412 (placement to route), dbd9844 (final stage)
     - 1.25 GHz grade, GDS and recovery, SIGNOFF FAIL on rebuilt (LEF, fixed since) and record
     - +6.6 ps
     - 0
     - +9.8 ps
     - 0
     - 0
     - 6,569 um2
   * - g3
     - 10c49c2 without the slack rule of the chain-end pick and the end-flop naming of the Vt-swap stage
     - 1.25 GHz grade, chain ends at their pins, the tree (stopped in global route)
     - -69.7 ps (after the tree)
     - -1,047.6 ps
     - not read
     - not read
     - not run
     - not read
   * - g4 recovered
     - 10c49c2
     - 1.25 GHz grade, GDS and recovery, SIGNOFF PASS (one own check missed, an SRAM lead)
     - +8.0 ps
     - 0
     - +8.3 ps
     - 0
     - 0
     - 6,585 um2
   * - g5
     - e3e6e68
     - 1.25 GHz grade, the SRAM lead trimmed by the buffer beside each SRAM: every lead in band, final stage failed on
       ``hop_ready`` after the Vt-swap stage (no recovery, views or sign-off)
     - -2.7 ps
     - -2.7 ps
     - +7.2 ps
     - 0
     - not run
     - 6,542 um2 (after the tree)
   * - release 1.4 candidate
     - 78d6d01
     - ``make signoff`` from a clean checkout: six databases from synthesis, every own check; base, eco1 and grade
       SIGNOFF PASS, the recovered and eco2 sign-offs killed for want of memory and rerun alone (SIGNOFF PASS)
     - +16.0, +10.7, +8.0 ps (base, eco1, grade)
     - 0
     - +9.6, +12.4, +8.3 ps
     - 0
     - 0
     - 6,396, 6,397, 6,585 um2
   * - s1
     - b988870
     - shift mode with a clock through every clock gate: ``make signoff`` from a clean clone rebuilt the six
       databases, sign-off timing passed in both modes on each, and the five configurations ended SIGNOFF PASS
     - +16.0, +10.5, +8.0 ps (base, eco2, grade)
     - 0
     - +9.6, +12.4, +8.3 ps
     - 0
     - 0
     - 6,396, 6,397, 6,585 um2
