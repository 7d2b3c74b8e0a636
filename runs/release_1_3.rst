Release 1.3: ``make signoff`` from a clean checkout
====================================================

Commit 2cfface was cloned into an empty folder, and ``make signoff THREADS=8`` ran there with an empty build
folder and an empty environment (only ``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TMPDIR`` set). It ran without ``--record``, so sign-off's ``record`` check compared each configuration's figures
with the committed ``runs/signoff.csv``. It took 2 hours 27 minutes, from the start of make to its last line, with
the four sign-offs side by side at 3 jobs each.

The run built the base database from synthesis, the recovered database from it, the eco1 database from the
recovered one with the synthesized change 1 revision, and the eco2 database from eco1; then the views of all four,
the two Vt-mix reports, the own checks and the four-state netlist simulation on each database, and the four
sign-offs. The excerpts below are copied from its log.

Sign-off
--------

::

    SIGNOFF PASS mistley_tme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco2: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: the four configurations and the own checks passed

``lock`` is not applicable in a checkout that lies outside the workspace holding the locked limits. Before this
run, ``signoff run --release`` on the four databases of the build folder (runs e1 and e2), inside the workspace,
passed it and every other bar::

    SIGNOFF PASS mistley_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco2: 31 passed; not applicable: antenna, levels, faults

``record`` passed all 16 figures in each configuration. ``frozen`` passed 20 of 20 items on the recovered database,
13 of 13 on eco1 and 9 of 9 on eco2, and ``rebuilt`` 1, 5 and 6 items. Every figure in the four ``report.json``
files of the clean run equals the ``--release`` run's exactly, except the RTL simulation's run time.

Flow figures
------------

The global route (setup 17.2 ps, hold 9.4 ps, no overflow) and the repair stage (setup 16.0 ps, hold -1.4 to
+9.6 ps) gave run r7's figures, and leakage recovery and the eco1 stage gave release 1.2's. Every ``eco2:`` line of
the change 2 stage's log equals run e2's, apart from paths and run times, and its DEF is byte-equal to e2's::

    eco2: FAIL the registers given do not fit the database (6 problems), nothing was changed
    eco2: 0 cells added, 0 removed, 15 nets changed, 118729 cells kept
    eco2: layers with changed wires or vias: M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
    eco2: block: setup 10.5 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations

The first line is the stage's refusal of ``tests/eco2_bad_pick.txt``, which it must give before the real run.

Own checks
----------

The own checks passed on all four databases (four-state reset on the RTL, scan shift, Vt mix, the clock report at
SS and FF, and the floorplan). The four-state simulation of the netlists::

    four-state-netlist: base OPEN, listed in signoff/pending
    four-state-netlist: recovered OPEN, listed in signoff/pending
    four-state-netlist: eco1 OPEN, listed in signoff/pending
    four-state: 772 clk cycles checked, 0 errors
    four-state: PASS

The last two lines are eco2's, which the pending list cannot excuse. The rebuilt LEF, Liberty views and scan chain
order of eco2 are byte-equal to the committed ones in ``views/``.

Not done
--------

- ``lock`` was not judged in the clean checkout, as above.
- The released databases keep the four-state miss of ``scan_out[2:0]``, which stays listed for them.
