Run r4 repair: slew and hold on the routed database
===================================================

Run r4 failed sign-off on eleven pins about 3% over the 320 ps slew limit at SS and on one scan input that missed
hold at FF by 7.7 ps. Both misses appear only with extracted parasitics. The flow now has a repair stage,
``flow/routed_repair.tcl``, which ``make final`` runs on ``5_route.odb`` after detailed routing and fill, and the
repair steps of placement and global routing now keep a slew and a load margin. This record gives the drift that
sets those margins, the runs of the new stage on the routed databases of r4 and r5, and what was left unfinished.

The stage was run through the ORFS ``run`` target at 4 threads on copies of the routed databases: r4's
``6_final.odb`` in variant ``repair_r4`` and r5's in variant ``repair_r5``, each copied to ``5_route.odb``.

Drift between estimate and extraction
-------------------------------------

The last repair of slew in the flow is ``repair_design`` at global route, which ran with no margin. On r4 it
left the eleven pins between 301 and 308 ps, and extraction read them at 321 to 332 ps. Both databases were timed
three ways at SS in one session each: extracted, with placement parasitics and with a fresh global route.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - worst slew, extracted
     - 331.6 ps (11 pins over 320)
     - 315.7 ps (none over)
   * - worst slew, global-route estimate
     - 308.1 ps
     - 308.0 ps
   * - worst slew, placement estimate
     - 281.5 ps
     - 300.7 ps
   * - largest rise from global route to extraction, 40 worst pins
     - 29.8 ps (x 1.105)
     - 14.5 ps (x 1.051)
   * - largest rise on the eleven failing pins of r4
     - 23.5 ps (x 1.076, ``_49217_/A1``)
     -
   * - largest rise of an output load, 20 worst pins
     - 7%
     - 15% (``_48327_/Y``, 11.41 to 13.16 fF)

A slew margin of 10% holds the estimate at 288 ps or less, which covers a rise of 1.111 times, so it covers the
largest rise seen (1.105). A load margin of 15% covers a rise of 1.18 times against the 15% seen. Both go into
the Placement section of ``flow/config.mk`` as ``SLEW_MARGIN = 10`` and ``CAP_MARGIN = 15``, which every
``repair_design`` of the flow reads. The placement estimate is up to 62% low on these pins, so the margin
cannot protect the placement repair, and the global-route repair remains the one that counts.

On r5, sign-off read the worst slew at SS as 315.7 ps against 320 ps (``_48574_/A``), and the worst load as
13.5 fF against 23.04 fF (``_48349_/Y``). Liberty and the constraints set no fanout limit.

Repair stage
------------

The stage reads ``5_route.odb``, reads the functional constraints again on the built tree, extracts with the
platform's rules and reads the SPEF for each corner. It then reports setup at SS, hold at FF and the slew,
capacitance and fanout misses. When nothing misses, it says so and leaves ``5_route.odb`` as it is. Otherwise it
removes the fill, repairs slew and load with the margins above, hold with ``HOLD_SLACK_MARGIN`` and setup with
``SETUP_SLACK_MARGIN``, legalises only the new and resized cells, routes the changed nets globally, routes every
net in detail, fills, extracts again, and stops the build if any miss or router violation is left.

The clean test uses the limits themselves, because extraction here reads what sign-off reads. With the margins
applied, r5 would not count as clean: its worst slew is within 2% of the limit and its hold slack is 4.8 ps, below
the 10 ps hold margin.

The first draft of this stage ended its detailed route with about 834,000 violations. Two causes were looked at:

- Guides. The detailed router needs a guide for every net, and a full ``global_route`` cannot make them on a
  routed database, because it skips every net that has wires (it routed 0 nets on r4). The stage therefore writes
  the stored guides of every net before repair, routes the changed nets with ``global_route -start_incremental``
  and ``-end_incremental``, gives any net left without guides its stored ones, and stops if a net still has none.
  In the runs below the incremental global route already wrote guides for every net (43,226 on r4), so missing
  guides did not cause the violations in this OpenROAD build.
- Old wires. The detailed router routes every net that has guides afresh and keeps its old wires beside the new
  ones. With the old wires kept, the first pass on r4 reported::

      Completing 90% with 1149893 violations.
      elapsed time = 00:11:41, memory = 19979.80 (MB).

  The stage now removes the wires of every signal net and routes the whole block again within the stored guides.
  That costs a full detailed route, 40.5 minutes at 4 threads on r4, and makes the DRT-1231 remedy of removing
  more wires unnecessary.

Runs
----

On r5 the stage said clean and left the database unchanged (the SHA-256 of ``5_route.odb`` was the same before
and after), in 59 seconds::

    routed_repair: before repair: setup at SS worst 17.8 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst 4.8 ps, total 0.0 ps
    routed_repair: before repair: worst slew 315.7 ps of 320.0, 0 slew misses
    routed_repair: before repair: worst load 14.53 fF of 23.04, 0 capacitance misses, 0 fanout misses
    routed_repair: clean, no timing, slew, capacitance or fanout miss; 5_route.odb is left unchanged

On r4 the stage found the misses that sign-off reported, and repair fixed them on the extracted figures::

    routed_repair: before repair: setup at SS worst 13.4 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst -8.7 ps, total -8.7 ps
    routed_repair: before repair: worst slew 331.6 ps of 320.0, 11 slew misses
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 5 nets.
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO RSZ-0098] No setup violations found
    routed_repair: 37 cells added, 0 resized, 0 removed, 71 nets changed

A first run with the project's margins was stopped by the machine's out-of-memory killer in the second pass of
its detailed route, at 18 GB, while other jobs shared the machine. The run was repeated on commit 53721cd with the
committed stage, at 4 threads beside an 8-thread flow run, and it ended clean::

    routed_repair: guides for 43226 nets, 0 of them kept from the flow's global route
    routed_repair: 43226 nets to route, 71 of them changed by repair
    routed_repair: detailed route left 0 violations
    routed_repair: after repair: setup at SS worst 9.4 ps, total 0.0 ps
    routed_repair: after repair: hold at FF worst 9.6 ps, total 0.0 ps
    routed_repair: after repair: worst slew 292.1 ps of 320.0, 0 slew misses
    routed_repair: after repair: worst load 14.90 fF of 23.04, 0 capacitance misses, 0 fanout misses
    routed_repair: 37 cells added, 0 resized, 0 removed, 71 nets changed, 43226 nets rerouted, 0 router violations
    routed_repair: repaired database written to 5_route.odb

The repaired ``5_route.odb`` (with its fill) was then judged as ``6_final.odb`` by ``signoff run
signoff/mistley_tme.toml --only timing -D variant=repair_r4``::

    figures: period_ns=0.941 setup_slack_ns=0.009942 hold_slack_ns=0.009604 timed_endpoints=27132
    SIGNOFF PARTIAL mistley_tme (not signed off): 8 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - r4 before (stage)
     - r4 before (sign-off)
     - r4 after (stage)
     - r4 after (sign-off timing)
   * - setup at SS
     - +13.4 ps
     - +12.5 ps
     - +9.4 ps
     - +9.9 ps
   * - hold at FF
     - -8.7 ps
     - -7.7 ps
     - +9.6 ps
     - +9.6 ps
   * - slew misses at SS, worst against 320 ps
     - 11, 331.6 ps
     - 11, 331.6 ps
     - 0, 292.1 ps
     - 0 (electrical passed)
   * - capacitance misses, worst against 23.04 fF
     - 0, 14.35 fF
     - 0
     - 0, 14.90 fF
     - 0
   * - fanout misses
     - 0 (no limit set)
     - 0 (no limit set)
     - 0
     - 0
   * - cells added, resized
     -
     -
     - 37 (6 slew, 31 hold buffers), 0
     -
   * - nets changed, nets routed again
     -
     -
     - 71, 43,226
     -
   * - router violations
     - 0
     - 0
     - 0
     -
   * - run time at 4 threads
     -
     -
     - 44 minutes, 38.7 of them in detailed routing
     - 6 minutes

The capacitance figure of the stage is the largest over both corners (FF pin capacitances are the larger), while
sign-off's is given per corner.

Failing input
-------------

The stage was also run on r4 with margins that leave the misses in place (``SLEW_MARGIN=-5`` and
``HOLD_SLACK_MARGIN=-20`` on the make command line), to see its final check fail. Repair added one buffer, the
whole block was routed again (40.5 minutes of detailed routing at 4 threads, 46 minutes in all), and the stage
stopped the build on the hold miss that it had been told to leave::

    routed_repair: detailed route left 0 violations
    routed_repair: after repair: setup at SS worst 9.8 ps, total 0.0 ps
    routed_repair: after repair: hold at FF worst -7.7 ps, total -7.7 ps
    routed_repair: after repair: worst slew 297.5 ps of 320.0, 0 slew misses
    routed_repair: after repair: worst load 14.83 fF of 23.04, 0 capacitance misses, 0 fanout misses
    routed_repair: 1 cells added, 0 resized, 0 removed, 2 nets changed, 43190 nets rerouted, 0 router violations
    Error: routed_repair_run.tcl, 288 routed_repair: misses or router violations remain after repair, see 5_4_repair_failed.odb
    make: *** [/opt/orfs/flow/Makefile:839: run] Error 1

``5_route.odb`` was left as it was. Note that the full route by itself moved the eleven slews under the limit
(worst 297.5 ps) and took 3.6 ps of setup slack, so the slack of every path moves by a few ps in this stage.
This run used a copy of the stage that differs from the committed one in two comments only.

Not done
--------

The fill, final report and GDS of the repaired r4 were not run, and neither were the other sign-off checks, since
r4 is an older RTL. The next base run (r6) has the new margins and the stage, and its record gives what the stage
did there.

Run r7 later showed that the stage, as committed then, wrote its database after extracting it, and that extraction
rewrites the wires that it reads: sign-off's routing and DRC checks failed on r7's repaired database, although the
router had reported no violation. The repaired r4 database of this record was written the same way, so its wires
were never fit for sign-off either; only its timing was judged here. The stage now writes the database before
extraction (run record r7).
