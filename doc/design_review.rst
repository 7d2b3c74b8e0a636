=========================
Mistley-TME design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the requirements and
the plan alone, by reading and arithmetic. A second review of the plan added five cases, a review of change 1
added four, a review of change 2 added four more, a review of the 1.25 GHz grade added four and a review of
release 1.3 added two. Each row below gives you a case that the plan failed, or a doubt that was settled, with the
fix now in the block plan and the interface specification and the test or run that covers it.

Bench runs are named as the testbench names them (``+test=NAME``). Flow checks name the run that shows
them, as listed in the run records.

Severity is high for wrong results, a hang or a failed sign-off target, medium for a margin or figure that would
mislead, and low for a rule that only needed writing down.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The last block of a picture sits in slot 0 with slot 1 empty. Strict alternation waits for slot 1's
       window and the last results never leave.
     - high
     - The array runs whichever slot has a complete window and alternates only when both have one.
     - ``workload``, ``stalls`` and the 4-block pictures of ``ties``, ``core_reset`` and ``axi_reset``, which
       end with one block in flight
   * - R2
     - With ``hop_ready`` low and one free queue entry, two hops each see it free at their start, and the second
       result has nowhere to go.
     - high
     - A hop reserves its result entry when it starts.
     - ``stalls`` (``hop_ready`` held low for long stretches at random, no result lost or repeated) and
       ``pressure`` (``hop_ready`` and ``win_req_ready`` both low for long stretches)
   * - R3
     - A registered ``hop_ready`` takes result A at edge k and again at k + 1. A repeated window request brings 48
       rows back and every later hop searches the wrong window.
     - high
     - Input ports have a two-entry skid buffer with a registered ready. Each output ready drives its output
       register's enable directly, within the port budget.
     - ``random`` (random valid and ready patterns on every port), and every run but ``workload``
   * - R4
     - A ready register still at 1 completes a beat at the edge that first samples ``rst_n`` low, and the beat is
       lost when the logic resets.
     - high
     - Resets are registered at the pin and every ready is ANDed with the registered reset. A beat completed at
       that edge is discarded by rule, and the neighbours share ``rst_n``.
     - ``core_reset`` and ``axi_reset`` (each reset alone in mid-traffic, every ready checked each cycle, an
       access in the first cycle after the reset ends), and ``resets`` (three AXI resets in one picture and core
       resets in the second CTU row, with both slots busy)
   * - R5
     - With ``win_req_ready`` low for 200 cycles the other slot's request waits 66 cycles, and at a CTU-row
       change a request waited for a 480-beat field load, so the turnaround bound fails.
     - high
     - Turnaround is counted within one block's chain, without cycles that an earlier request waits at the port
       and without admission. ``TURNAROUND_MAX`` records it and an assertion holds it to 11.
     - ``workload`` (``FIGURE turnaround_cycles`` against 11) and ``backpressure`` (``win_req_ready`` held low
       for long stretches, assertion quiet), ``pressure`` (with ``hop_ready`` low as well)
   * - R6
     - mv 4096 with td = 1 and tb = 8 scales to 32767 and centers at 8192 pels, so candidate dx = +6 gives 32792
       quarter pels, which wraps.
     - high
     - The fallback center is clipped to -8186 to 8185 in x and -8188 to 8187 in y, in the RTL and the model.
     - ``fallback`` (cases fallback_p8 and fallback_m3, both clips)
   * - R7
     - Freeing a CTU SRAM after two blocks lets the loader overwrite CTU 0 while blocks 2 to 15 still read it.
     - high
     - Superseded by case S1 below, which frees a CTU SRAM only when every block of its CTU has retired.
     - ``workload`` (four CTUs of different content, checked against the model)
   * - R8
     - One field buffer held for a whole CTU row makes the first blocks of the next row wait for 480 beats.
     - medium
     - The field is a ring read once at admission, so the next row's entries load while the current row runs.
     - ``workload`` (crosses a CTU-row boundary with ``fld_valid`` always high, ``FIGURE cycles_per_hop``) and
       ``mixed`` (the ``ring`` picture fills the field ring and wraps it over both SRAMs)
   * - R9
     - 6,000 + 7,326 um2 in the stated 215 x 108 um core is 57.4% utilization, not 53%.
     - medium
     - The core is (cell area + macro area) / 0.53 from the first synthesis, about 224 x 112 um by the plan's
       estimate.
     - Floorplan check in CI, 53.26% at floorplan in a 224.64 x 112.32 um core (run r5)
   * - R10
     - ``clk`` and ``axi_clk`` created on their own ports are unrelated to the crossings check, so every register
       crossing would fail as unlisted.
     - high
     - The limits declare the two clocks related, and every crossing signal is a level or a toggle.
     - Crossings check of the sign-off run on r5 (passes, the shift mode not searched, since it only shifts the
       chains) and ``random`` and ``fallback`` (AXI commands at both
       phases of ``clk``)
   * - R11
     - Two window SRAMs flush with the west edge cover 87% of it on M1 to M4, leaving the 127 west pins a
       14 um gap.
     - high
     - The window SRAM column stands about 14 um off the west edge, and the column between holds the pin escape
       and the AXI logic.
     - Global route of r5 has no overflow, with M2 at 32% and M4 at 18% of its resources, and the floorplan
       check finds all 127 west pins on the west edge
   * - R12
     - Only signal nets were kept to M7, so a block grid on M8 or M9 would collide with the top's grid.
     - high
     - The limits set the top supply layer to M7.
     - Routing and grid checks of the full sign-off run on r5 pass, with no wire on M8 or M9 (floorplan check)

Decisions
=========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Doubt
     - Severity
     - Decision
     - Covered by
   * - D1
     - Ties could be broken on \|x\|+\|y\| of the offset within the hop or of the full-pel vector. With center
       (4, 0), offsets (0, -1) and (-1, 0) decide differently.
     - low
     - The full-pel vector (center plus offset) is used.
     - ``ties``
   * - D2
     - Blocks of two pictures could meet in the two slots.
     - low
     - A picture drains before the next one starts, and a start during a picture is ignored.
     - ``fallback`` (two pictures back to back, with a start written during the first)
   * - D3
     - The fallback of an intra or invalid entry, of td = 0 and of td = tb was open.
     - low
     - The zero vector for the first two, and the vector unscaled for td = tb, as in HEVC.
     - ``fallback``
   * - D4
     - The SRAM clocks run about 60 ps early at SS, and that head start shrinks to about 35 ps at FF on the 952
       SRAM inputs.
     - medium
     - It still meets the 50 ps input hold of the views by about 15 ps, so no hold buffers are planned.
     - Hold at FF of the sign-off run on r5 (passes; the clock report gives SRAM leads of 25 to 45 ps at FF)
   * - D5
     - The stage budget was taken as 750 ps.
     - low
     - A stage has about 730 ps of logic at SS with a scan flop (the block plan, section Budgets).
     - Setup at SS of the sign-off run on r5 (+18.5 ps)

Not adopted
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Proposal
     - Severity
     - Reason
     - Covered by
   * - N1
     - Set the cell ceiling to 50,000.
     - none
     - The ceiling sits at twice the planned size, because synthesis settings alone move the count by about half.
       The planned 50,000 cells are held at the first synthesis, where ``ENGINES`` is decided from the measured
       count.
     - Cell count of the synthesis of r5 (38,962 cells, 36,521 of them logic)
   * - N2
     - Drop the throughput goal for the 7-engine option.
     - none
     - The specification accepts 7 engines only with 2160p30, so with 7 engines the goal stays a listed miss.
     - ``workload`` (``FIGURE cycles_per_hop`` against 150)

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - With T = 8, block 15 of CTU n fails its first hop and retires after two hops while block 14 still has six
       to run. Freeing the SRAM at the 16th block lets CTU n + 2 overwrite block 14's rows.
     - high
     - A CTU SRAM is freed only when every admitted block of its CTU has retired, counted per SRAM.
     - ``fallback`` (case fallback_p8, T = 8, chains of unequal length over several CTUs, checked against
       the model)
   * - S2
     - After an odd number of starts, an AXI reset alone clears the start toggle and the core sees a false start,
       and a core reset alone clears the core's copy and starts a picture when it ends.
     - high
     - While either domain is in reset, and in the first ``clk`` cycle after a core reset, the core's copy follows
       the toggle and no start is raised.
     - ``core_reset`` and ``axi_reset`` (each reset alone after one, two, three and four starts)
   * - S3
     - With 5% of variation on each of two separate 200 ps clock branches at the top, the clock pins can be 20 ps
       apart, and a crossing repaired to zero hold slack then fails by 12 ps in the chip. Neither block sign-off
       nor the top's Liberty view shows it.
     - medium
     - The integration notes limit the skew between the ``clk`` and ``axi_clk`` pins to 10 ps, and the
       constraints add 10 ps to every path between the clocks (38 ps setup, 18 ps hold).
     - Setup at SS and hold at FF of the sign-off run on r5, with 38 ps and 18 ps between the clocks (pass)
   * - S4
     - A 2160-line tile has 12 blocks in each CTU of its last CTU row. Waiting for a 16th block hangs the
       picture, and searching 16 blocks waits for pixels and entries that no source sends.
     - high
     - The last CTU row may be partial, with 4 blocks for each block row. Beats, field entries and results follow
       from the tile size, and the SRAM is freed by the count of retirements.
     - ``stalls`` (case partial, whose second CTU row has 8 blocks a CTU) and ``core_reset``
   * - S5
     - The order of CTU beats and the numbering of blocks inside a CTU were open, so a loader and a source that
       read them differently scramble every block.
     - high
     - Blocks are numbered in raster order inside a CTU, beat k carries row k mod 16 of block k div 16 with pixel
       0 in bits 7 to 0, and one block index serves field entries, requests and results.
     - Every bench run against the model, ``workload`` and ``stalls`` in particular

Review of change 1
==================

The review of change 1 (``STATUS.start_ignored``, an ECO on the recovered database) gave four findings, each with
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The recovered database has no spare cells. Spare cells inserted after global placement move their
       neighbours, and the tree, routing, repair and Vt swaps run again. The frozen check would then compare eco1
       with a database that was never released, and the released one could no longer be rebuilt.
     - high
     - The change is an ECO on the released recovered database, with its new cells in free sites and every
       existing cell locked. Spare cells wait for a later re-implementation of the base.
     - Frozen check of the eco1 sign-off in run e1 (ports, pins, pin order, outline, placement, clock tree, held
       layers), against the recovered database that ``make`` rebuilds from the released RTL and scripts
   * - E2
     - The start event is high for one ``clk`` cycle, which ends at a ``clk`` edge with no ``axi_clk`` edge, and
       the registers nearest the tapped nets sit in the AXI column. A new register chosen by distance alone can
       land on an ``axi_clk`` leaf and never set.
     - high
     - The register's clock pin joins a ``clk`` leaf net, chosen by the driving clock net, then among leaves
       wired on M2 to M4 alone, then by distance.
     - ``start_ignored`` on the eco1 netlist (the gate-level testbench of the eco1 sign-off, run e1), and the
       equivalence check of run e1, which compares the clock of every register
   * - E3
     - Gate and net names differ between two syntheses, so comparing synthesized cones matches only at registers
       and ports, and the patch for ``s_axi_rdata[3]`` would be its whole nine-way address selection. The base
       netlist may also hold no start-event net, because synthesis can fold it into the accepted-start logic.
     - high
     - The patch is a small netlist written on named nets of the routed base, and the ECO script checks that every
       tapped net exists before it changes anything.
     - Equivalence of eco1 with the synthesized ECO revision (run e1), and the ECO script stopping on
       ``tests/eco1_bad_patch.v``, which names a missing net
   * - E4
     - The kit has no MUX2, and its scan flop has only a QN output. A cell list that names a MUX2 or a Q pin finds
       no master or pin.
     - low
     - The patch builds the select from an AO22 and an inverter and uses the kit's AND4, NOR2, AO21, inverter and
       buffer cells, and the scan flop's QN.
     - Run record e1, which lists the cells that the ECO added

Review of change 2
==================

The review of change 2 (known scan outputs after reset, a metal-only ECO on the eco1 database) gave four findings,
each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The scan ports sit on the west edge, west of the window SRAM column (x = 15 to 48 um), whose LEF blocks M1
       to M4. A net from a register east of the column to its port buffer must cross it on M5 or M6 or make a long
       detour around its north end on M2 to M4. The old ends of chains 0 and 1 lie east of the column, and eco1's
       frozen table held M5 and M6.
     - high
     - The moved registers are taken west of the column first. The end nets of chains 0 and 1 cross it on M5 and
       M6, no net goes around its north end, and the held layers are those that the route leaves alone (V6 and
       M7).
     - The wire-by-layer list of the changed nets in run record e2, and the frozen layer items of the eco2
       sign-off
   * - G2
     - The moved register's QN net takes the load of the branch to the port buffer, and a metal-only change cannot
       add a buffer. A 9 fF branch costs about 55 ps on every functional path from the register, against 10.7 ps of
       block slack, so a register chosen on shift timing alone can fail functional setup. Each changed chain also
       has three new scan paths, not two.
     - high
     - The script ranks candidates by functional setup at SS with the branch as a lumped load (at least 60 ps),
       then slew and load, then shift hold at FF and setup at SS of the join, the old end into the register and the
       register to ``scan_out``, then hold at FF on the old end's fan-out, then distance. A register that misses
       after the route is left out and the script runs again.
     - The ECO script's candidate and path report in run record e2, and setup, hold, slew and load of the eco2
       sign-off
   * - G3
     - A moved register changes the sense from ``scan_in`` of itself and of every register after its old place.
       The end-to-end sense of a chain stays the same only when the register comes from that chain. Here every
       moved register comes from chain 3, so chains 0, 1, 2, 6 and 7 each gain one register, chain 3 loses five,
       and the sense at ``scan_out`` flips for chains 0, 1, 2, 3, 6 and 7. Patterns built on eco1's senses would
       fail a flush test.
     - low
     - The chain order view gives every chain's sense at ``scan_out`` and every register's sense from ``scan_in``,
       and the block plan, section Change 2, names the chains that flip.
     - The scan shift simulation through all eight chains on eco2, which traces each chain's length and sense from
       the netlist
   * - G4
     - The ``clk`` to ``scan_out`` arcs of the changed chains start at the moved registers, so eco1's committed
       Liberty views no longer match the hand-off.
     - low
     - eco2's Liberty views at SS and FF are written, held to the port budgets and committed with the LEF and the
       chain order.
     - The rebuilt check of the eco2 sign-off, and ``scripts/check_views.py``

Review of the 1.25 GHz grade
============================

The review of the 1.25 GHz grade (the change 1 revision placed and routed anew at 800 ps in the released outline)
recomputed the grade's budgets from the released constraints, Liberty views, Vt-mix reports and run records. It
gave four findings. Where the run that covers a row has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - Each window, CTU and field arc has 85 ps less inside its budget at 800 ps (480 against 565 ps), and each
       hop-result arc 71 ps less. The released Liberty view is written without the input driver, so its mean clock
       arrival is about 293 ps, not 323 ps. In that frame ``fld_ready`` (+42 ps as released) misses by about 43 ps,
       ``win_req_ready`` by 12 ps, ``fld_valid`` by 11 ps and ``hop_data[45:44]`` by 3 ps, and ``ctu_ready`` keeps
       2 ps. The plan had named other ports and given the ready outputs 35 to 65 ps.
     - high
     - Every port arc is recomputed in the views' frame (the block plan, section Port budgets at the grade). Every
       port register and its reset AND sit under the pin, with the enable trees of both ready inputs, in a flavour
       that recovery keeps fast enough. The window request gets a two-entry output buffer if ``win_req_ready``
       still misses.
     - The first run's port-arc list at 800 ps (run record g1), sign-off's port budgets on the grade and
       ``scripts/check_views.py`` on the grade's Liberty views. In g1 every port kept at least 2.6 ps after the
       tree, ``fld_ready`` 51.8 ps. In g2 the output registers at their pins gained 2 to 61 ps, while the input
       gates at their pins lost 6 to 17 ps, and ``hop_ready`` failed by 14.2 ps after routing until one Vt swap
       (run record g2). In g2 ``check_views.py`` found ``scan_out[3]`` and ``scan_out[4]`` 6.4 and 4.3 ps short at
       SS, their chain-end registers lying 132 and 137 um from the pins. In g4 every chain-end register sits at its
       ``scan_out`` pin (run records g3 and g4), ``check_views.py`` passed all 666 port arcs at SS and FF (worst
       20.4 ps, ``hop_valid``), and the last ``hop_ready`` misses were closed by six end flops in LVT or SLVT. The
       early leaf of the ``hop_ready`` registers is not mended.
   * - H2
     - The plan gave address, enable and write data into the SRAMs about 620 ps, which counts the launching
       register's clock to Q as logic. The budget is 800 - 28 - 39 - 95 - 60 (clock lead) - 55 (derated setup) = about
       523 ps, and hold at FF keeps the lead from growing. A write-data path of 525 to 620 ps passes the plan and
       fails sign-off, and the window fill's 256-bit write data from the north edge to the west SRAM column is the
       likely one.
     - high
     - The plan states 523 ps, the SRAM inputs are a path class of the first run's report, and a register stage
       beside the window SRAM column takes the fill's write data if the report asks for it.
     - The first run's path classes (run record g1) and setup at SS on the grade. In g1 the window write data kept
       more than 330 ps into the SRAMs and the misses were the field SRAMs' address and enables (-14.7 ps after
       the tree), which global-route repair closed, so no register stage was added. Setup at SS passed in sign-off on ``g1250_recovered`` (+6.6 ps).
   * - H3
     - Paths between ``clk`` and ``axi_clk`` carry 38 ps of setup and 18 ps of hold uncertainty, so a crossing
       stage has about 590 ps of logic at 800 ps, and the plan left this out. The released worst path is such a
       crossing (the registered AXI reset into ``sad_threshold[4]``, +10.5 ps at 941 ps), so it starts about
       130 ps short.
     - medium
     - The targets carry 38 and 18 ps, and the crossings and the fan-out of each registered reset are path classes
       of the first run's report.
     - The first run's path classes (run record g1) and setup at SS on the grade. In g1 the crossings kept 9.4 ps
       and the reset fan-out 20.8 ps after the tree, so the resets keep their single registers. Setup at SS passed in sign-off on ``g1250_recovered`` (+6.6 ps).
   * - H4
     - Recovery never swaps registers or clock-tree cells, and those 6,572 RVT cells give about 15.5 of the
       released 39.1 points of RVT. With LVT as the primary flavour the floor of 35% would need about 4,800 more
       RVT logic cells, on paths with 141 ps less slack.
     - medium
     - Registers and clock-tree cells stay RVT, and LVT or SLVT scan flops go only on the path ends that the first
       run's report names.
     - The Vt-mix reports of the grade before and after recovery (``views/g1250/``). Registers and the clock tree stayed RVT. SLVT 8.88% and RVT 81.53% before recovery, SLVT 4.10% and RVT 41.82% after (run g2).
       In g4 the Vt-swap stage named six ``hop_ready`` ends in ``u_result_queue``, whose scan flops went to LVT (4)
       and SLVT (2); every other register and the clock tree stayed RVT. SLVT 8.20% and RVT 82.05% before recovery,
       SLVT 5.28% and RVT 42.54% after (run g4).

Review of release 1.3
=====================

The review of release 1.3 gave two findings on the released line's checks and scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - The top's pattern generation reads every register's sense from the chain view
       (``views/mistley_tme_scan_chains.txt``), but the scan shift simulation checks each chain end to end only. A
       view with one register's sense wrong passes every check.
     - high
     - The scan shift simulation loads a known pattern, stops, and compares every register's value with the order
       and sense that the chain view gives.
     - That comparison on eco2 and on the grade, seen to fail on ``tests/scan_view_bad_sense.txt``, a view with one
       register's sense flipped. On eco2 it compared 6,227 cells (the lockup latch included) against the committed
       view with 0 mismatches, and ``make scan-view-bad-test`` failed it on the flipped register alone. On the grade (run g2) it compared 6,227 cells
       with 0 mismatches.
   * - J2
     - As released, ``eco/eco2.tcl`` takes change 1's procedures by reading ``eco/eco1.tcl``, picking them by name
       and replacing every "eco1" with "eco2" before it evaluates them, so a file name or message inside them
       changes meaning without notice.
     - low
     - The shared procedures move into ``eco/eco_common.tcl``, which ``eco/eco1.tcl`` and ``eco/eco2.tcl`` both
       source, with the message prefix as a variable.
     - eco1 and eco2 rebuilt with the shared file, byte-equal to runs e1 and e2. In the project's build folder
       the rebuilt ODB and DEF of both are byte-equal to e1's and e2's, and their GDS and SPEF differ only in the
       date stamps that the writers put in. Open: the clean-checkout rebuild of release 1.4 has not run yet.
