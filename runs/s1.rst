Run s1: shift mode with a clock through every clock gate
========================================================

Run s1 times the scan shift mode again on every database that the released line and the grade sign off, after the
shift constraints moved their case analysis from the ``scan_en`` port to the scan registers' SE pins (commit
86aa6d0). It started as ``make signoff THREADS=8`` from a clean clone of commit ad171df with an empty build folder
and an empty environment, without ``--record`` (section Sign-off tells how it ended). Commits 77e8053 and b988870
were pulled into that clone while it built the grade, before any stage that reads what they change (the
placed-design gate's Makefile target, the README and the integration notes). No database stage reads the shift
constraints, and the flow's figures repeated those of release 1.3 and run g4 at every stage that was compared:
global route 17.2 ps of setup and 9.4 ps of hold on the base, eco1 at 10.7 and 12.4 ps, eco2 with 15 nets changed,
and the grade at -9.1 ps at global route, -1.6 ps before the routed repair and +4.5 ps after six end-flop swaps. A
hand run of the grade's placed-design gate, made before ``make signoff`` reached it, left two logs in the grade's
log folder, which the final stage's elapsed-time summary listed as having no time; nothing else read them.

Cause
-----

The kit's Liberty gives the clock arc of each clock gate (``ICGx*``, CLK to GCLK) the condition
``when : "(ENA) + (!ENA * SE)"``. With ``set_case_analysis 1`` on the ``scan_en`` port, the constant reached the SE
pin of all 9 clock gates, and OpenSTA then passed no clock edge through them. Every register behind a gate had no
clock in shift mode, so neither its SI nor its D path was timed. ``scripts/check_placed.tcl`` had dropped
``-unconstrained_endpoints`` and ``-no_clock`` from its shift-mode ``check_setup`` for that reason, and the hand-off
``mistley_tme_shift.sdc`` carried the same case, so a top timing the shift mode with the kit's Liberty would have the
same gap.

An OpenSTA session on three cells (``ICGx1_ASAP7_75t_R`` clocking one ``SDFHx1_ASAP7_75t_R``, a second
``SDFHx1_ASAP7_75t_R`` on the ungated clock, FF Liberty, a 10 ns propagated clock) showed it:

.. list-table::
   :header-rows: 1

   * - case analysis
     - gated register, SI and D, min and max
     - ungated register, SI and D, min and max
   * - ``scan_en`` port at 1
     - 0 timed paths
     - 1 timed path each
   * - SE pins of the ``SDF*`` cells at 1
     - 1 timed path each
     - 1 timed path each

Fix
---

- ``constraints/shift.sdc`` and ``constraints/shift_1250.sdc`` hold the SE pins of the ``SDF*`` cells at 1. The
  ``scan_en`` port is free in shift mode and keeps its functional budget (94 ps, 80 ps in the grade) to the clock
  gates, which the sign-off configurations now hold as a port limit of the shift mode.
- ``scripts/check_placed.tcl`` runs the full ``check_setup`` in both modes again.
- ``make check-placed-shift-bad-test`` (in CI) runs the gate in shift mode with the port held at 1 again
  (``tests/shift_port_case.sdc``). On the CI placement of the base it failed as it must::

    check-placed-shift-bad-test: 6859 unconstrained endpoints reported
    check-placed-shift-bad-test: PASS, the gate failed on the untimed endpoints

  The 6,859 endpoints are 4,116 SI pins, 2,740 D pins and ``scan_out[2:0]``, 6,806 of them in ``u_search``. With
  the committed constraints the gate passes in both modes on the base's placed database, and ``signoff --early``
  passes (5 checks).
- ``make g1250-check-placed`` runs the gate on the grade's placed database with the grade's constraints, and
  ``make signoff`` runs both gates. On the grade's placed database both modes passed.

What sign-off saw
-----------------

Sign-off reads its own copy of the kit's sequential Liberty (in the ``liberty`` folder of its output), in which the
clock gates' CLK to GCLK arcs carry no ``when`` condition. So its shift mode passed the clock through the gates with
the old constraints too. An OpenSTA session on the eco2 database with the FF parasitics that sign-off extracted,
reading either Liberty with either set of constraints, gave:

.. list-table::
   :header-rows: 1

   * - Liberty
     - shift constraints
     - ``check_setup -unconstrained_endpoints -no_clock``
     - worst hold at FF of the 4,159 SI pins in ``u_search``
   * - the kit's
     - ``scan_en`` port at 1 (commit 5defac2)
     - 6,859 unconstrained endpoints
     - not timed
   * - the kit's
     - SE pins at 1 (commit 86aa6d0)
     - clean
     - +12.36 ps
   * - sign-off's copy
     - ``scan_en`` port at 1 (commit 5defac2)
     - clean
     - +12.36 ps
   * - sign-off's copy
     - SE pins at 1 (commit 86aa6d0)
     - clean
     - +12.36 ps

The session was run by hand and is not a committed check. It read the libraries that sign-off's own script lists,
the final database and ``parasitics/FF.spef`` from sign-off's output, then the shift constraints, and called
``check_setup`` and ``find_timing_paths -path_delay min`` to those SI pins. So the shift figures that sign-off gave
before the fix already covered every scan register. The gap was in the project's own gate and in the hand-off
constraints read with the kit's Liberty.

Figures after the fix
---------------------

``signoff run --only timing`` ran on each of the six databases of the clean build, beside ``make signoff``, each
with its own output folder, at 3 jobs. All 8 timing checks (parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc) passed on every database. Slacks are sign-off's, in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - database
     - func setup
     - func hold
     - shift setup
     - shift hold
     - timed endpoints
   * - base
     - +16.0
     - +9.6
     - +4,622.5
     - +9.6
     - 27,141
   * - recovered
     - +13.9
     - +12.3
     - +4,560.6
     - +12.3
     - 27,141
   * - eco1
     - +10.7
     - +12.4
     - +4,560.6
     - +12.4
     - 27,145
   * - eco2
     - +10.5
     - +12.4
     - +4,560.5
     - +12.4
     - 27,145
   * - g1250
     - +7.3
     - +8.4
     - +4,637.2
     - +8.4
     - 27,145
   * - g1250_recovered
     - +8.0
     - +8.3
     - +4,580.6
     - +8.3
     - 27,145

The functional figures equal those of releases 1.3 and run g4 (``runs/signoff.csv``), and so do eco2's shift
figures in the README before the fix (+4,561 ps setup, +12.4 ps hold). In every database the worst shift-mode hold
at FF equals the functional one, so no shift path needed a repair. Each database has 9 more timed endpoints than
``runs/signoff.csv`` records, which matches the SE pins of the 9 clock gates that the free ``scan_en`` now reaches
in shift mode; the ``record`` check allows 2%.

Sign-off
--------

``make signoff`` itself ran the placed-design gate on both placed databases (both modes passed on each), the
views, the scan-view test (passed), and the own checks on ``g1250``, ``g1250_recovered``, base and recovered (all
passed, the grade's SS clock report open on the listed SRAM lead, and the four-state netlist simulation of base
open as listed). It was then stopped by mistake, during the own checks of the recovered database, by a script
meant to stop it only before its own five sign-offs (the script's pattern matched its own command line). The
recovered database's own checks ran on to their end and passed. The own checks and four-state netlist simulations
of eco1 and eco2 were not run in this build. Their scripts, the eco1 and eco2 stages and the four-state row of
``signoff/pending`` are unchanged since the release 1.4 candidate, in which they passed.

The five sign-offs were then run by hand with ``make signoff``'s commands, each into its own output folder, side by
side at 3 jobs each, while the own checks of the recovered database finished. Each ended SIGNOFF PASS, with
``record`` passing its 16 figures against ``runs/signoff.csv`` and ``lock`` passing::

    SIGNOFF PASS mistley_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_1250: 31 passed; not applicable: antenna, levels, faults

The last line judges ``g1250_recovered``. ``g1250`` has the timing run above only.
