Run r7: strong SRAM taps, a setup margin, and the repair stage's database written before extraction
===================================================================================================

Run r7 is ``make final THREADS=8`` in the project's build folder: placement to detailed route on commit 446f7e7,
and the final stage (fill, repair, report, GDS) again on commit b76dbbe, followed by ``make recover``, ``make
views VIEWS_VARIANT=recovered``, ``make vt-mix-reports`` and ``scripts/clock_report.tcl`` at both corners on both
databases. Synthesis and the floorplan were those of r6 (their input digests were unchanged). Each configuration
was then signed off with ``signoff run`` at 4 cores, without ``--record``::

    SIGNOFF PASS mistley_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 31 passed; not applicable: antenna, levels, faults

``record`` passed on all 16 figures against r6's row in ``runs/signoff.csv``, whose bands the r7 figures lie in.
The release section of the README gives the clean-checkout ``make signoff`` of commit b76dbbe.

.. image:: r7/final.png

The picture is the recovered database, which has the base's placement and wires.

What changed from r6
--------------------

Three changes, the first two tried in trial t7 (run record t7):

- The buffer at the tap of each SRAM clock branch is a BUFx16f in place of a BUFx4.
- ``SETUP_SLACK_MARGIN`` is 15 ps in place of 0, in repair at placement, after the tree and on the routed database.
- The tap choice holds the estimated SRAM lead at FF to 50 ps as well as the SS lead to 60 to 76 ps. It pads each
  tried tap with delay buffers until both leads are under their ceilings, and keeps the first whose SS lead then
  reaches 60 ps, else the longest SS lead under both ceilings. On t7, ``u_field_sram0`` had read 72.5 ps at SS and
  55.5 ps at FF on the estimate and 56.2 ps at FF after extraction, above the band of 35 +- 20. On r7 the two
  field SRAMs took a second delay buffer (48.4 and 48.2 ps at SS, 40.7 and 40.6 ps at FF on the estimate), since
  no tap met both bounds.

The repair stage
----------------

The routed database had one hold miss after extraction, so for the first time in a full run the repair stage
changed the design::

    routed_repair: before repair: setup at SS worst 16.0 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst -1.4 ps, total -1.4 ps
    routed_repair: 8 cells added, 0 resized, 0 removed, 16 nets changed
    routed_repair: detailed route left 0 violations
    routed_repair: after repair: setup at SS worst 16.0 ps, total 0.0 ps
    routed_repair: after repair: hold at FF worst 9.6 ps, total 0.0 ps
    routed_repair: after repair: worst slew 285.3 ps of 320.0, 0 slew misses

On commit 446f7e7 the stage wrote its database after extracting it. Sign-off then failed ``routing``, ``drc`` and
``lvs`` on both configurations: 2,413 corner-spacing markers on M3, 305 on M2 and 220 on M4, 15,364 min-area
markers on M2, 13,391 V1 enclosure errors in the DRC deck's windows, and six M2 shapes of the database missing from
the GDS, although the router had reported none. The router's own check (``drt::check_drc``) on a 25 x 20 um window
found 6 markers on the unrepaired route, 31,909 on the same route once ``extract_parasitics`` had run in the
session, and 32,266 on the repaired database: extraction rewrites the wires that it reads. Commit b76dbbe writes
the rerouted database before extraction and puts it in place of ``5_route.odb`` only once judged. The same check
then found 0 markers on the repaired database, and sign-off's routing and DRC checks passed (0 router-rule
violations, 0 DRC errors, no shape missing from the GDS).

Leakage recovery
----------------

``make recover`` swapped 26,210 cells in 265 s. The base now has 16.0 ps of setup, so the guard band of 4 ps and
the measured offset set the limit::

    vt_recover: base: setup 16.0 ps at SS, hold 9.6 ps at FF and 30.3 ps at SS, violations slew 0 capacitance 0
    vt_recover: limits setup 13.9 ps, hold 1.0 ps, no new slew or capacitance violation
    vt_recover: recovered: setup 13.9 ps at SS, hold 12.3 ps at FF and 32.5 ps at SS, violations slew 0 capacitance 0

Setup is the binding limit here, not the RVT floor as on r6: the fifth pass ranked no move. Vt mix and leakage
before recovery (``build/reports/vt_mix_base.txt``)::

    vt_mix: clock tree           346         0.18         2.63
    vt_mix: registers           6226         1.70        23.02
    vt_mix: logic              35924        31.10       218.22
    vt_mix: SRAMs                  6       773.40       773.40
    vt_mix: ok    SLVT 6.11% (at most 32%)
    vt_mix: ok    RVT 87.21% (at least 35%)

and after (``build/reports/vt_mix_recovered.txt``)::

    vt_mix: clock tree           346         0.18         2.63
    vt_mix: registers           6226         1.70        23.02
    vt_mix: logic              35924        10.41        78.67
    vt_mix: SRAMs                  6       773.40       773.40
    vt_mix: flavour SLVT         839         7.65        46.48
    vt_mix: flavour LVT         1245         1.30        12.39
    vt_mix: flavour RVT        16603         2.86        39.12
    vt_mix: flavour SRAM       23809         0.47         6.33
    vt_mix: ok    SLVT 1.97% (at most 32%)
    vt_mix: ok    RVT 39.07% (at least 35%)

The columns are cells, leakage at TT in uW and at SS in uW. Standard-cell leakage fell from 33.0 to 12.3 uW at TT
(63%) and from 243.9 to 104.3 uW at SS (57%). The SRAM macros' 773 uW comes from their typical-only views.

Hand-off views
--------------

``scripts/check_views.py`` passed on the recovered views: every LEF pin on its planned edge and layer, and every
one of the 666 Liberty port arcs within its budget at both corners, with at least 50.1 ps left on output setup at
SS (``fld_ready``) and 40.0 ps on input hold at FF (``hop_ready``). The views written from the database of commit
446f7e7 were byte-equal to those of b76dbbe, since the wires do not enter them, and are committed in ``views/``.

Figures against r6
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r6 base
     - r6 recovered
     - r7 base
     - r7 recovered
   * - setup at SS (sign-off)
     - +0.6 ps
     - +7.8 ps
     - +16.0 ps
     - +13.9 ps
   * - hold at FF (sign-off)
     - +1.1 ps
     - +8.3 ps
     - +9.6 ps
     - +12.3 ps
   * - worst slew at SS, limit 320 ps
     - 290.0 ps
     - 284.3 ps
     - 270.0 ps
     - 267.5 ps
   * - worst load at SS, limit 23.04 fF
     - 13.09 fF
     - 12.63 fF
     - 12.86 fF
     - 12.61 fF
   * - clk mean latency and skew at SS
     - 313.9 and 47.7 ps
     - 313.7 and 47.9 ps
     - 323.3 and 47.8 ps
     - 323.1 and 47.8 ps
   * - clk mean latency and skew at FF
     - 180.1 and 42.7 ps
     - 179.9 and 42.5 ps
     - 187.4 and 41.8 ps
     - 187.3 and 41.7 ps
   * - axi_clk mean minus clk mean, SS and FF
     - +7.4 and -14.4 ps
     - +7.5 and -14.3 ps
     - -2.7 and -22.1 ps
     - -2.6 and -22.0 ps
   * - SRAM leads at SS (60 +- 20)
     - 45.9 to 68.8 ps
     - 45.8 to 68.5 ps
     - 45.4 to 69.9 ps
     - 45.4 to 69.7 ps
   * - SRAM leads at FF (35 +- 20)
     - 31.2 to 54.2 ps
     - 31.1 to 54.1 ps
     - 37.3 to 49.0 ps
     - 37.1 to 48.9 ps
   * - worst SRAM input hold at FF (aim 17 ps)
     - 15.2 ps
     - 22.9 ps
     - 26.4 ps (``u_ctu_sram1``)
     - 31.9 ps (``u_ctu_sram1``)
   * - clock pin slew at TT, limit 60 ps
     - 51.9 ps
     - 51.9 ps
     - 53.9 ps
     - 53.9 ps
   * - standard-cell area (sign-off)
     - 6,378 um2
     - 6,378 um2
     - 6,396 um2
     - 6,396 um2
   * - standard-cell leakage at TT
     - 32.4 uW
     - 12.0 uW
     - 33.0 uW
     - 12.3 uW
   * - power at the sustained workload
     - 69.5 mW
     - 68.9 mW
     - 69.5 mW
     - 69.0 mW
   * - IR drop, worst rail
     - 0.75%
     - 0.75%
     - 0.75%
     - 0.75%

Clock-tree figures are from ``scripts/clock_report.tcl`` on the extracted parasitics, the rest from sign-off. The
worst setup path of the base is still the picture control's block counter (``block_retired`` to
``block_count[31]``); on the recovered database it is a first-stage register into an engine's SAD. The worst hold
path of both is a scan input from ``u_row_port.out_data[211]`` into an engine register.

What is thin
------------

- ``u_field_sram1``'s lead at SS is 45.4 ps, 5.4 ps inside the band of 60 +- 20. The second delay buffer that the
  FF bound asked for took the field SRAMs from about 72 ps to about 48 ps at SS; a finer delay step would land
  nearer the aim.
- axi_clk is 22.1 ps ahead of clk at FF, inside the 30 ps limit with 7.9 ps to spare (r6 had 15.6 ps).
- The clock pin slew at TT is 53.9 ps of 60.
