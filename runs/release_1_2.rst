Release 1.2: ``make signoff`` from a clean checkout
====================================================

Commit 6fe06da was cloned into an empty folder, and ``make signoff THREADS=8`` ran there with an empty build
folder and an empty environment (only ``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TMPDIR`` set). It ran without ``--record``, so sign-off's ``record`` check compared each configuration's figures
with the committed ``runs/signoff.csv``. It took 2 hours 7 minutes, from the start of make to its last line.

The run built the base database from synthesis, the recovered database from it, and the eco1 database from the
recovered one with the synthesized change 1 revision; then the views of all three, the two Vt-mix reports, the own
checks on each database, the four-state simulation of the eco1 netlist, and the three sign-offs side by side. The
excerpts below are copied from its log.

Sign-off
--------

::

    SIGNOFF PASS mistley_tme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    signoff: the three configurations and the own checks passed

``lock`` is not applicable in a checkout that lies outside the workspace holding the locked limits. The
``signoff run --release`` runs on the three databases of run e1, inside the workspace, passed it (29, 31 and 31
checks passed; run record e1). ``record`` passed all 16 figures in each configuration. In eco1, ``frozen`` passed
13 of 13 items against the recovered database and ``rebuilt`` 5 of 5 (the LEF, both Liberty views and both
Vt-mix reports).

Every figure in the three ``report.json`` files equals the build folder's sign-off of run e1 exactly, except the
RTL simulation's run time.

Flow figures
------------

The global route and the repair stage gave run r7's figures::

    global_route_check: slow setup worst 17.2 ps, total 0.0 ps
    global_route_check: fast hold worst 9.4 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst -1.4 ps, total -1.4 ps
    routed_repair: after repair: setup at SS worst 16.0 ps, total 0.0 ps
    routed_repair: after repair: hold at FF worst 9.6 ps, total 0.0 ps

Leakage recovery gave setup 13.9 ps at SS and hold 12.3 ps at FF, with RVT at 39.07% of the standard cells. Every
``eco1:`` line of the ECO stage's log (cells, places, nets, wire by layer, the new paths' slack) equals run e1's,
apart from paths and run times::

    eco1: 9 cells added, 12 nets changed, 9 nets added, 15 fill cells replaced
    eco1: layers with changed wires or vias: M2, M3, M4, V1, V2, V3
    eco1: block: setup 10.7 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations

The ECO stage refused the bad patch again (``nothing was changed``).

Views and own checks
--------------------

``check_views`` passed on the views of all three databases. The eco1 LEF and both Liberty views, and both Vt-mix
reports, are byte-equal to the committed files in ``views/``; the base and recovered LEF equal it too.

::

    own-checks: base all passed
    own-checks: recovered all passed
    own-checks: eco1 all passed
    four-state-netlist: eco1 OPEN, listed in signoff/pending

The own checks are the four-state reset simulation of the RTL, the scan shift on the final netlist, the Vt mix,
the clock report at SS and FF, and the floorplan. The four-state simulation of the eco1 netlist failed as before
(``scan_out[2:0]`` unknown with ``scan_en`` low); it stays an open item in ``signoff/pending``.
