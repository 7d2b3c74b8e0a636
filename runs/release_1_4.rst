Release 1.4 candidate: ``make signoff`` from a clean checkout
==============================================================

Commit 78d6d01 was cloned into an empty folder, and ``make signoff THREADS=8`` ran there with an empty build
folder and an empty environment (only ``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TMPDIR`` set). It ran without ``--record``, so sign-off's ``record`` check compared each configuration's figures
with the committed ``runs/signoff.csv``. It took 5 hours 13 minutes, from the start of make to its last line, with the
five sign-offs side by side at 3 jobs each. For most of its first two and a half hours, run g5, a rebuild of
the grade's tree and a CI run shared the machine with it, at up to 8 threads each.

The run built the base database from synthesis, the recovered database from it, the eco1 database from the
recovered one with the synthesized change 1 revision, the eco2 database from eco1, and the grade's ``g1250`` and
``g1250_recovered`` databases from synthesis of the change 1 revision at 800 ps: six databases. Then it wrote the
views of eco2, of the three other released databases and of ``g1250_recovered``, the Vt-mix reports, ran the
scan-view test, the own checks and the four-state netlist simulation on each database, and the five sign-offs.
The excerpts below are copied from its log.

What ended it
-------------

Two of the five sign-offs did not finish. About four hours in, ``signoff run --release`` on the five
configurations was started beside ``make signoff``'s own five sign-offs, on the same databases, from a checkout of
the same commit inside the workspace (so that ``lock`` is judged). Ten sign-offs side by side ran the machine out
of memory, and the kernel's out-of-memory killer stopped the recovered and eco2 sign-offs of ``make signoff``, two
of the ``--release`` runs, and a rule check of a third. The remaining ``--release`` runs were then stopped. So
``make signoff`` did not end with "the five configurations and the own checks passed", and release 1.4 is not
declared. The two killed sign-offs were rerun alone on the same build with the same commands (below).

Flow figures
------------

Every flow stage and every own check ran to its end. The released line gave release 1.3's figures: global route
17.2 ps of setup and 9.4 ps of hold with no overflow, the repair stage -1.4 to +9.6 ps of hold and 16.0 ps of
setup, recovery 13.9 and 12.3 ps, and the ECO stages::

    eco1: FAIL the patch does not fit the database (2 problems), nothing was changed
    eco1: block: setup 10.7 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations
    eco2: FAIL the registers given do not fit the database (6 problems), nothing was changed
    eco2: 0 cells added, 0 removed, 15 nets changed, 118729 cells kept
    eco2: layers with changed wires or vias: M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
    eco2: block: setup 10.5 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations

The ``FAIL`` lines are each stage's refusal of its bad input, which it must give before the real run. The grade
repeated run g4 at every stage: global route -9.1 ps (total -63.6 ps) and +10.1 ps of hold, the routed repair
from -1.6 ps, and then::

    final_vt_eco: after 6 swaps: setup at SS worst 4.5 ps, total 0.0 ps, hold at FF worst 8.4 ps, 0 slew and 0 capacitance misses
    vt_recover: recovered: setup 5.6 ps at SS, hold 8.3 ps at FF and 24.8 ps at SS, violations slew 0 capacitance 0
    vt_recover: SLVT     2358    5.28%
    vt_recover: RVT     19004   42.54%

Views and own checks
--------------------

The rebuilt views are byte-equal to the committed ones (compared with ``cmp``): eco2's LEF, slow and fast Liberty
and chain order in ``views/`` (unchanged since release 1.3), eco1's LEF and Liberty in ``views/eco1/``, the base
and recovered Vt-mix reports, and the grade's LEF, Liberty, chain order and two Vt-mix reports in
``views/g1250/``. ``check_views.py`` passed on all five sets of views, and ``make scan-view-bad-test`` saw the scan
shift simulation fail on the flipped sense.

The own checks passed on all six databases. On both grade databases the clock report at SS missed the listed SRAM
lead alone and was reported as open::

    clock_report: FAIL  u_field_sram1.u_macro lead 35.9 ps (60 +- 20 at slow)
    own-checks: clock-slow OPEN, listed in signoff/pending
    own-checks: g1250 all passed
    own-checks: clock-slow OPEN, listed in signoff/pending
    own-checks: g1250_recovered all passed

The four-state simulation of the netlists passed on eco2, ``g1250`` and ``g1250_recovered``, and on base,
recovered and eco1 it missed as listed since release 1.2 (``four-state-netlist: base OPEN, listed in
signoff/pending``, and so on).

Sign-off
--------

The three sign-offs that ran to their end passed, and ``make signoff`` ended on the two killed ones::

    SIGNOFF PASS mistley_tme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mistley_tme_1250: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: FAIL

The recovered and eco2 logs stop after ``design`` (240 s), where the kernel's out-of-memory killer stopped their
processes. ``record`` passed its 16 figures in each of the three, so their figures equal the committed
``runs/signoff.csv``; the grade's are run g4's (setup +8.0 ps, hold +8.3 ps, 82.12 mW, 6,584.5 um2). ``rebuilt``
passed 5 of 5 items on eco1 and 6 of 6 on the grade, and ``frozen`` 13 of 13 on eco1 and 4 of 4 on the grade
against eco2. ``lock`` is not applicable in a checkout outside the workspace; the ``--release`` run of the grade,
in a checkout of the same commit inside it, passed ``lock`` (3 of 3 items) before it was stopped.

The two killed sign-offs were then rerun alone on the same build, with the commands of ``make signoff`` and output
folders of their own (``build/signoff/recovered_rerun`` and ``build/signoff/eco2_rerun``), side by side::

    SIGNOFF PASS mistley_tme_recovered: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco2: 30 passed; not applicable: lock, antenna, levels, faults

``record`` passed its 16 figures in both (recovered setup +13.9 ps and hold +12.3 ps, eco2 +10.5 ps and
+12.4 ps), ``frozen`` passed 20 of 20 items on the recovered database and 9 of 9 on eco2, and ``rebuilt`` 1 and 6
items. So each of the five configurations has SIGNOFF PASS on the databases of this clean build, with release
1.3's and run g4's figures, but not within one ``make signoff``.

Not done
--------

- ``make signoff`` from a clean checkout has not ended in one run with every configuration passing, so release 1.4
  is not declared. It needs one more run of ``make signoff THREADS=8`` from a clean checkout with nothing else on
  the machine (about five hours).
- ``signoff run --release`` on the rebuilt databases did not finish (above).

