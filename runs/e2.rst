Run e2: change 2 as a metal-only ECO on the eco1 database
=========================================================

Run e2 is ``make eco2 THREADS=8`` in the project's build folder on commit 7952b76, on the eco1 database of run e1
(release 1.2). It was followed by ``make views``, ``make own-checks OWN_VARIANT=eco2``, ``make four-state-netlist``
on eco2 and eco1, and ``signoff run signoff/mistley_tme_eco2.toml -j 8``::

    SIGNOFF FAIL mistley_tme_eco2 (not signed off): 28 passed; failed: frozen, rebuilt, record; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco2: 30 passed; not applicable: antenna, levels, faults, record

The first run had no views yet and no row in ``runs/signoff.csv``, and its ``[frozen]`` table kept ``logic`` and
held M1 (section Sign-off). The second, with ``--record``, wrote eco2's rows into ``runs/signoff.csv``.

.. image:: e2/final.png

The fifteen changed nets, highlighted over the cells west of the window SRAM column (x 0 to 70 um, y 0 to 75 um):

.. image:: e2/changed_nets.png

Chains that end without a reset
-------------------------------

The script traces every chain from ``scan_out`` back to ``scan_in`` and tests its last register. A register
counts as reset when synthesis named it after a synchronous reset that takes priority over the enable
(``$_SDFF_`` or ``$_SDFFE_``) and the core reset register reaches its D input within eight gates::

    eco2: chain 0: 779 registers, last u_search.g_group\[0\].current_row\[48\]$_DFF_P_ has no reset, port buffer scan_out_buffer_0
    eco2: chain 1: 778 registers, last u_search.g_group\[3\].g_engine\[1\].u_engine.difference\[0\]$_DFF_P_ has no reset, port buffer scan_out_buffer_1
    eco2: chain 2: 778 registers, last u_search.g_group\[3\].g_engine\[2\].u_engine.difference\[48\]$_DFF_P_ has no reset, port buffer scan_out_buffer_2
    eco2: chain 3: 778 registers, last u_picture_control.fallback_count\[31\]$_SDFFE_PP0P_ has a reset, port buffer scan_out_buffer_3
    eco2: chain 4: 779 registers, last u_picture_control.fallback_count\[8\]$_SDFFE_PP0P_ has a reset, port buffer scan_out_buffer_4
    eco2: chain 5: 778 registers, last u_picture_control.picture_active$_SDFFE_PN0P_ has a reset, port buffer scan_out_buffer_5
    eco2: chain 6: 778 registers, last u_row_port.skid_data\[13\]$_DFF_P_ has no reset, port buffer scan_out_buffer_6
    eco2: chain 7: 778 registers, last u_row_port.skid_data\[68\]$_DFF_P_ has no reset, port buffer scan_out_buffer_7

Chains 6 and 7 end on row-port skid registers without reset. The four-state simulation reads their outputs known
only because its testbench drives the row port with known values during reset, so the rule (every chain ends on a
register with a reset) changes them too: five chains, fifteen nets. Chains 0 to 2 hold no register with a reset at
all, so every moved register comes from another chain. The nearest are the picture-control counters of chain 3,
west of the column at about y = 61 to 67 um.

Registers judged
----------------

The script judged the six nearest candidates west of the column for each chain, in a session of its own, on lumped
estimates of the new wires (0.17 fF a um of branch). The functional setup is the register's QN setup at SS with the
branch to the port buffer added; join, into and out are the three new scan paths (setup at SS, hold at FF, with the
flow's constraints and ``scan_en`` free); fan-out hold is the old last register's functional fan-out at FF. Every
candidate passed, and each chain took its nearest, with no two taken registers next to each other in chain 3:

.. list-table::
   :header-rows: 1
   :widths: 6 22 8 8 10 10 10 10 8 8

   * - chain
     - candidate (from chain 3)
     - branch um
     - QN load fF
     - functional setup ps
     - join setup / hold ps
     - into setup / hold ps
     - out setup / hold ps
     - fan-out hold ps
     - result
   * - 0
     - ``fallback_count[30]``
     - 59.6
     - 10.57
     - 162.0
     - 759.8 / 32.3
     - 567.1 / 53.8
     - 162.2 / 103.4
     - 86.3
     - taken
   * - 0
     - ``fallback_count[27]``
     - 59.8
     - 10.60
     - 158.3
     - 766.1 / 30.9
     - 566.0 / 54.0
     - 158.8 / 104.5
     - 86.3
     - passes
   * - 0
     - ``hop_count[29]``
     - 60.6
     - 10.86
     - 150.9
     - 772.4 / 28.5
     - 568.1 / 53.7
     - 152.1 / 105.9
     - 86.3
     - passes
   * - 0
     - ``fallback_count[28]``
     - 60.9
     - 11.03
     - 159.6
     - 761.9 / 31.9
     - 566.6 / 53.9
     - 159.7 / 104.8
     - 86.3
     - passes
   * - 0
     - ``hop_count[26]``
     - 60.9
     - 10.90
     - 160.3
     - 767.3 / 30.2
     - 565.6 / 53.7
     - 160.4 / 104.8
     - 86.3
     - passes
   * - 0
     - ``fallback_count[29]``
     - 61.1
     - 10.90
     - 152.0
     - 766.9 / 30.5
     - 567.2 / 54.1
     - 152.5 / 106.2
     - 86.3
     - passes
   * - 1
     - ``fallback_count[27]``
     - 60.5
     - 10.72
     - 157.0
     - 766.1 / 30.9
     - 590.1 / 42.2
     - 157.5 / 104.9
     - 189.2
     - taken
   * - 1
     - ``hop_count[29]``
     - 61.3
     - 10.98
     - 149.6
     - 772.4 / 28.5
     - 592.2 / 41.8
     - 150.9 / 106.3
     - 189.2
     - passes
   * - 1
     - ``fallback_count[28]``
     - 61.6
     - 11.15
     - 158.4
     - 761.9 / 31.9
     - 590.7 / 42.0
     - 158.5 / 105.2
     - 189.2
     - passes
   * - 1
     - ``hop_count[26]``
     - 61.6
     - 11.02
     - 159.1
     - 767.3 / 30.2
     - 589.7 / 41.9
     - 159.2 / 105.2
     - 189.2
     - passes
   * - 1
     - ``hop_count[25]``
     - 61.9
     - 11.42
     - 148.4
     - 752.7 / 34.7
     - 589.4 / 41.9
     - 148.9 / 107.5
     - 189.2
     - passes
   * - 1
     - ``hop_count[30]``
     - 62.2
     - 11.10
     - 156.7
     - 757.7 / 32.5
     - 592.2 / 41.9
     - 157.1 / 104.7
     - 189.2
     - passes
   * - 2
     - ``hop_count[29]``
     - 62.0
     - 11.10
     - 148.3
     - 772.4 / 28.5
     - 588.8 / 46.1
     - 149.5 / 106.7
     - 184.4
     - taken
   * - 2
     - ``hop_count[25]``
     - 62.6
     - 11.54
     - 147.1
     - 752.7 / 34.7
     - 585.8 / 46.3
     - 147.6 / 108.0
     - 184.4
     - passes
   * - 2
     - ``hop_count[30]``
     - 62.9
     - 11.22
     - 155.4
     - 757.7 / 32.5
     - 588.9 / 46.3
     - 155.8 / 105.2
     - 184.4
     - passes
   * - 2
     - ``hop_count[31]``
     - 63.2
     - 11.53
     - 160.2
     - 592.4 / 33.9
     - 589.7 / 45.9
     - 160.7 / 104.2
     - 184.4
     - passes
   * - 2
     - ``hop_count[24]``
     - 63.5
     - 11.48
     - 141.7
     - 754.2 / 32.7
     - 585.5 / 46.4
     - 142.4 / 109.2
     - 184.4
     - passes
   * - 2
     - ``block_count[31]``
     - 63.9
     - 11.51
     - 160.9
     - 766.2 / 30.3
     - 589.8 / 45.8
     - 161.4 / 104.8
     - 184.4
     - passes
   * - 6
     - ``hop_count[25]``
     - 67.0
     - 12.30
     - 139.5
     - 752.7 / 34.7
     - 639.1 / 61.3
     - 140.0 / 110.3
     - 85.3
     - taken
   * - 6
     - ``hop_count[24]``
     - 67.9
     - 12.24
     - 134.1
     - 754.2 / 32.7
     - 639.1 / 61.3
     - 134.9 / 111.4
     - 85.3
     - passes
   * - 6
     - ``block_count[31]``
     - 68.4
     - 12.26
     - 153.4
     - 766.2 / 30.3
     - 638.4 / 62.3
     - 153.8 / 107.1
     - 85.3
     - passes
   * - 6
     - ``block_count[29]``
     - 68.6
     - 12.30
     - 137.1
     - 767.2 / 30.0
     - 638.1 / 62.8
     - 137.9 / 110.5
     - 85.3
     - passes
   * - 6
     - ``fallback_count[26]``
     - 68.7
     - 12.31
     - 146.2
     - 762.7 / 30.8
     - 638.8 / 61.7
     - 146.3 / 109.0
     - 85.3
     - passes
   * - 6
     - ``block_count[30]``
     - 68.8
     - 12.11
     - 146.2
     - 774.6 / 28.9
     - 638.2 / 62.7
     - 146.5 / 107.7
     - 85.3
     - passes
   * - 7
     - ``block_count[31]``
     - 68.6
     - 12.30
     - 152.7
     - 766.2 / 30.3
     - 614.8 / 73.0
     - 153.1 / 107.3
     - 83.0
     - taken
   * - 7
     - ``block_count[29]``
     - 68.8
     - 12.34
     - 136.4
     - 767.2 / 30.0
     - 614.5 / 73.5
     - 137.2 / 110.7
     - 83.0
     - passes
   * - 7
     - ``fallback_count[26]``
     - 68.9
     - 12.34
     - 145.5
     - 762.7 / 30.8
     - 615.2 / 72.4
     - 145.6 / 109.2
     - 83.0
     - passes
   * - 7
     - ``block_count[30]``
     - 69.0
     - 12.14
     - 145.5
     - 774.6 / 28.9
     - 614.5 / 73.4
     - 145.8 / 108.0
     - 83.0
     - passes
   * - 7
     - ``hop_count[28]``
     - 69.0
     - 12.29
     - 146.2
     - 769.2 / 30.2
     - 614.5 / 73.4
     - 146.6 / 107.9
     - 83.0
     - passes
   * - 7
     - ``hop_count[23]``
     - 69.4
     - 12.50
     - 138.0
     - 759.1 / 32.5
     - 615.1 / 72.9
     - 138.5 / 110.1
     - 83.0
     - passes

The moves, as the script reports them::

    eco2: chain 0: u_picture_control.fallback_count\[30\]$_SDFFE_PP0P_ leaves chain 3 between u_picture_control.fallback_count\[29\]$_SDFFE_PP0P_ and u_picture_control.fallback_count\[31\]$_SDFFE_PP0P_, and follows u_search.g_group\[0\].current_row\[48\]$_DFF_P_
    eco2: chain 1: u_picture_control.fallback_count\[27\]$_SDFFE_PP0P_ leaves chain 3 between u_picture_control.hop_count\[26\]$_SDFFE_PP0P_ and u_picture_control.fallback_count\[28\]$_SDFFE_PP0P_, and follows u_search.g_group\[3\].g_engine\[1\].u_engine.difference\[0\]$_DFF_P_
    eco2: chain 2: u_picture_control.hop_count\[29\]$_SDFFE_PP0P_ leaves chain 3 between u_picture_control.hop_count\[31\]$_SDFFE_PP0P_ and u_picture_control.hop_count\[30\]$_SDFFE_PP0P_, and follows u_search.g_group\[3\].g_engine\[2\].u_engine.difference\[48\]$_DFF_P_
    eco2: chain 6: u_picture_control.hop_count\[25\]$_SDFFE_PP0P_ leaves chain 3 between u_picture_control.hop_count\[24\]$_SDFFE_PP0P_ and u_picture_control.fallback_count\[25\]$_SDFFE_PP0P_, and follows u_row_port.skid_data\[13\]$_DFF_P_
    eco2: chain 7: u_picture_control.block_count\[31\]$_SDFFE_PP0P_ leaves chain 3 between u_picture_control.hop_count\[30\]$_SDFFE_PP0P_ and u_picture_control.block_count\[30\]$_SDFFE_PP0P_, and follows u_row_port.skid_data\[68\]$_DFF_P_
    eco2: chain lengths after the change: 780, 779, 779, 773, 779, 778, 779, 779 (spread 0.90%)

Nets and layers
---------------

Only the fifteen nets were routed, with every other net held as fixed shapes. The wire in um on each metal layer
and the vias on each cut layer, before and after::

    eco2: 43846 released nets held as fixed shapes
    eco2: route: the detailed router leaves 0 violations on the change's nets and cells, and marks 0 places on nets that the change leaves alone
    eco2: changed net _02943_: before M2 2.31, M3 1.42, V1 5, V2 12; after M2 0.90, M3 1.88, M4 1.14, V1 5, V2 6, V3 2
    eco2: changed net _02944_: before M2 0.57, M3 1.91, M4 0.17, V1 4, V2 6, V3 2; after M2 7.24, M3 55.03, M4 0.17, V1 5, V2 10, V3 2
    eco2: changed net net9302: before M3 0.24, M4 0.55, M5 7.25, M6 49.57, V1 2, V2 2, V3 2, V4 2, V5 2; after M3 0.12, M4 0.07, M5 60.86, M6 42.99, V1 1, V2 2, V3 2, V4 2, V5 2
    eco2: changed net _02880_: before M2 0.85, M3 1.89, M4 0.77, V1 4, V2 7, V3 4; after M2 0.95, M3 2.34, M4 1.25, V1 4, V2 7, V3 3
    eco2: changed net _02941_: before M2 1.45, M3 1.22, V1 5, V2 11; after M2 6.19, M3 56.61, M4 0.38, V1 6, V2 6, V3 2
    eco2: changed net net9300: before M2 49.05, M3 7.04, V1 2, V2 4; after M3 0.28, M4 0.11, M5 62.54, M6 44.43, V1 1, V2 2, V3 2, V4 2, V5 2
    eco2: changed net _01988_: before M2 3.45, M3 1.55, V1 3, V2 11; after M2 1.19, M3 1.15, M4 2.10, V1 3, V2 4, V3 4
    eco2: changed net _02883_: before M2 1.53, M3 1.54, M4 0.44, V1 5, V2 11, V3 3; after M2 8.62, M3 55.95, M4 0.64, V1 6, V2 10, V3 2
    eco2: changed net net6439: before M2 10.80, M3 17.17, V1 2, V2 4; after M2 3.08, M3 37.12, V1 1, V2 2
    eco2: changed net _02878_: before M2 2.02, M3 2.36, V1 6, V2 12; after M2 3.06, M3 2.61, M4 1.00, V1 6, V2 15, V3 2
    eco2: changed net _02879_: before M2 3.19, M3 1.46, V1 5, V2 12; after M2 1.22, M3 1.03, M4 5.26, M5 62.14, V1 6, V2 9, V3 4, V4 2
    eco2: changed net net6444: before M2 6.17, M3 35.75, V1 2, V2 4; after M3 0.29, M4 1.61, M5 26.42, V1 1, V2 2, V3 2, V4 2
    eco2: changed net _02884_: before M2 1.98, M3 1.28, M4 0.38, V1 4, V2 10, V3 2; after M2 1.80, M3 1.26, M4 0.17, V1 4, V2 9, V3 2
    eco2: changed net _01989_: before M2 2.38, M3 1.27, M4 1.28, V1 3, V2 10, V3 2; after M2 7.65, M3 60.03, M4 2.98, V1 4, V2 6, V3 3
    eco2: changed net net6441: before M2 8.86, M3 31.21, V1 2, V2 4; after M2 0.67, M3 27.49, V1 1, V2 2
    eco2: 0 cells added, 0 removed, 15 nets changed, 118729 cells kept
    eco2: layers with changed wires or vias: M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

The end nets of chains 0 and 1 (``net9302`` and ``net9300``) start at repeaters east of the window SRAM column.
They now run west on M6 along the column's south edge and north on M5 up the corridor west of it, to the moved
registers' SI at about y = 61 um. ``net9302`` crossed on M5 and M6 before, and ``net9300`` ran on M2 along the same
edge. The global router also put the QN branch of chain 6's moved register (``_02879_``) and chain 6's end net
(``net6444``) on M5 in the corridor, where M2 to M4 carry the other branches. So M5, M6, V4 and V5 changed, and V6
and M7 are as on eco1. The QN branches of the other four moved registers run down the corridor on M3 (55 to 60 um
each). No net goes round the column's north end.

Timing after the route
----------------------

On the extracted parasitics of the routed database, with the flow's constraints and ``scan_en`` free::

    eco2: chain 0 routed: u_picture_control.fallback_count\[30\]$_SDFFE_PP0P_ functional setup 210.4 ps at SS; scan paths setup/hold join 762.0/31.6, into 567.1/59.0, out 210.4/92.2 ps; old end fan-out hold 86.3 ps, was 86.3 ps
    eco2: chain 1 routed: u_picture_control.fallback_count\[27\]$_SDFFE_PP0P_ functional setup 193.4 ps at SS; scan paths setup/hold join 767.7/30.4, into 586.6/48.8, out 193.4/98.2 ps; old end fan-out hold 189.2 ps, was 189.2 ps
    eco2: chain 2 routed: u_picture_control.hop_count\[29\]$_SDFFE_PP0P_ functional setup 148.5 ps at SS; scan paths setup/hold join 776.1/27.2, into 592.1/46.5, out 148.5/113.7 ps; old end fan-out hold 184.4 ps, was 184.4 ps
    eco2: chain 6 routed: u_picture_control.hop_count\[25\]$_SDFFE_PP0P_ functional setup 185.4 ps at SS; scan paths setup/hold join 753.4/34.6, into 640.3/61.7, out 185.4/99.7 ps; old end fan-out hold 85.3 ps, was 85.3 ps
    eco2: chain 7 routed: u_picture_control.block_count\[31\]$_SDFFE_PP0P_ functional setup 162.9 ps at SS; scan paths setup/hold join 769.1/29.2, into 620.4/72.1, out 162.9/111.1 ps; old end fan-out hold 83.0 ps, was 83.0 ps
    eco2: block: setup 10.5 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations

The worst path through each moved register's QN is now its own path to ``scan_out`` in functional mode (470 ps
output budget), 148.5 to 210.4 ps, and its functional paths have more. The old last registers keep their QN nets,
because the repeaters that carried them to the port now carry them to the moved registers. The worst setup at SS
and hold at FF through the driver of each of the fifteen nets, functional and scan paths together::

    eco2: chain 0 net _02943_ from u_picture_control.fallback_count\[29\]$_SDFFE_PP0P_/QN: setup 519.9 ps at SS, hold 31.6 ps at FF
    eco2: chain 0 net _02944_ from u_picture_control.fallback_count\[30\]$_SDFFE_PP0P_/QN: setup 210.4 ps at SS, hold 69.9 ps at FF
    eco2: chain 0 net net9302 from wire9303/Y: setup 567.1 ps at SS, hold 59.0 ps at FF
    eco2: chain 1 net _02880_ from u_picture_control.hop_count\[26\]$_SDFFE_PP0P_/QN: setup 491.3 ps at SS, hold 30.4 ps at FF
    eco2: chain 1 net _02941_ from u_picture_control.fallback_count\[27\]$_SDFFE_PP0P_/QN: setup 193.4 ps at SS, hold 74.0 ps at FF
    eco2: chain 1 net net9300 from wire9301/Y: setup 586.6 ps at SS, hold 48.8 ps at FF
    eco2: chain 2 net _01988_ from u_picture_control.hop_count\[31\]$_SDFFE_PP0P_/QN: setup 538.7 ps at SS, hold 27.2 ps at FF
    eco2: chain 2 net _02883_ from u_picture_control.hop_count\[29\]$_SDFFE_PP0P_/QN: setup 148.5 ps at SS, hold 82.0 ps at FF
    eco2: chain 2 net net6439 from wire6440/Y: setup 592.1 ps at SS, hold 46.5 ps at FF
    eco2: chain 6 net _02878_ from u_picture_control.hop_count\[24\]$_SDFFE_PP0P_/QN: setup 473.2 ps at SS, hold 34.6 ps at FF
    eco2: chain 6 net _02879_ from u_picture_control.hop_count\[25\]$_SDFFE_PP0P_/QN: setup 185.4 ps at SS, hold 76.2 ps at FF
    eco2: chain 6 net net6444 from wire6445/Y: setup 640.3 ps at SS, hold 61.7 ps at FF
    eco2: chain 7 net _02884_ from u_picture_control.hop_count\[30\]$_SDFFE_PP0P_/QN: setup 488.4 ps at SS, hold 29.2 ps at FF
    eco2: chain 7 net _01989_ from u_picture_control.block_count\[31\]$_SDFFE_PP0P_/QN: setup 162.9 ps at SS, hold 72.7 ps at FF
    eco2: chain 7 net net6441 from wire6442/Y: setup 620.4 ps at SS, hold 72.1 ps at FF

The tightest is 27.2 ps of hold on ``_01988_``, chain 2's join, a scan path.

The first ``make eco2`` judged the candidates in the same session that then routed and timed the change. Its
lumped trial loads (``set_load``, which has no undo) stayed on the fifteen nets and stood in for their routed
parasitics, so its post-route figures were wrong: 271 to 289 ps of functional setup and a block hold of 10.0 ps.
The judging now runs in a session of its own. The second run wrote the same database and DEF, byte for byte, and
the same SPEF and GDS but for their time stamps, so the sign-off of the first database stands for the second.

Sign-off
--------

``frozen`` against the eco1 database passed all nine items: ports, pins, pin order, outline, placement, base
layers (every cell and fill cell in its place), clock tree, V6 and M7. Its figures read cells added 0, removed 0,
resized 0, moved 0, and nets rerouted 15. ``logic`` is not kept: with it the first run failed on 15 changes (the
five port buffers' inputs and the rewired SI pins, "its cell or an input differs"), since the comparison does not
take a rewired scan input as scan. M1 is not held, because the new V1 vias carry M1 landing pads (13 new VIA12 on
the changed nets in the first run).

``equiv`` proved eco2 equal to the synthesized change 1 revision with ``scan_en`` held at 0: 158 of 158 outputs
and the next state, clock and reset of 6,226 of 6,226 registers. ``rtl`` proved it against the change 1 RTL, with
the same two compare points on random runs as on eco1. ``gatesim`` passed the 12 runs on the synthesized and the
final netlist. ``rebuilt`` passed its six items (LEF, both Liberty views, the chain order and the two Vt-mix
reports).

The own checks on eco2 passed: four-state reset on the change 1 RTL, scan shift through the eight chains, Vt mix,
the clock report at SS and FF, and the floorplan. The scan shift simulation traces each chain's length and sense
from the netlist::

    scan_shift_netlist: chain 0: 780 registers, 0 latches, not inverting
    scan_shift_netlist: chain 1: 779 registers, 0 latches, inverting
    scan_shift_netlist: chain 2: 779 registers, 0 latches, inverting
    scan_shift_netlist: chain 3: 773 registers, 0 latches, inverting
    scan_shift_netlist: chain 4: 779 registers, 0 latches, inverting
    scan_shift_netlist: chain 5: 778 registers, 0 latches, not inverting
    scan_shift_netlist: chain 6: 779 registers, 0 latches, inverting
    scan_shift_netlist: chain 7: 779 registers, 1 latches, inverting
    scan_shift: 8 passed, 0 failed

The sense at ``scan_out`` of chains 0, 1, 2, 3, 6 and 7 is the opposite of eco1's, because their lengths changed by
an odd number. ``views/mistley_tme_scan_chains.txt`` gives every cell's sense; the shift simulation checks each
chain end to end, not the sense of single cells.

The four-state simulation of the eco2 netlist passes with no unknown output::

    four-state: 772 clk cycles checked, 0 errors
    FOUR-STATE PASS
    four-state: PASS

On eco2 a four-state miss always fails ``make four-state-netlist`` and ``make signoff``, and the pending row names
only base, recovered and eco1. The eco1 netlist judged under eco2's rule (``FOUR_STATE_STRICT=1``) fails, and under
its own rule it is reported as open::

    ERROR cycle 5: scan_out is 11111xxx
    four-state: FAIL: an output was unknown or a check failed
    four-state-netlist: eco1 FAIL
    four-state-netlist: eco1 OPEN, listed in signoff/pending

The bad picks
-------------

Every ``make eco2`` first gives the script ``tests/eco2_bad_pick.txt``, and the script stops before it changes
anything::

    eco2: register scan_lockup_7_0 is no scan register
    eco2: register u_picture_control.fallback_count\[31\]$_SDFFE_PP0P_ is the last register of chain 3
    eco2: register u_search.g_group\[3\].g_engine\[2\].u_engine.difference\[56\]$_DFF_P_ is not clocked by clk through buffers alone
    eco2: chain 3 needs no change
    eco2: register u_picture_control.no_such_register$_SDFFE_PP0P_ does not exist
    eco2: register u_axi_regs.s_axi_rvalid$_SDFFE_PN0P_ is in chain 7, which is changed itself
    eco2: FAIL the registers given do not fit the database (6 problems), nothing was changed

Port arcs of scan_out
---------------------

The ``clk`` to ``scan_out`` delays of the Liberty views at the 4 fF port load, rise and fall in ps. Every arc
includes the clock's insertion delay. ``scripts/check_views.py`` holds them to the port budgets, and all pass.

.. list-table::
   :header-rows: 1

   * - port
     - eco1 at SS
     - eco2 at SS
     - eco1 at FF
     - eco2 at FF
   * - ``scan_out[0]``
     - 613.7, 613.6
     - 556.9, 542.2
     - 329.0, 330.0
     - 305.9, 303.1
   * - ``scan_out[1]``
     - 589.9, 593.3
     - 573.0, 553.7
     - 315.6, 316.5
     - 313.1, 309.4
   * - ``scan_out[2]``
     - 603.3, 605.3
     - 616.5, 587.7
     - 322.1, 323.1
     - 332.4, 327.1
   * - ``scan_out[3]``
     - 541.7, 531.8
     - 547.3, 536.0
     - 299.2, 297.4
     - 301.7, 299.6
   * - ``scan_out[4]``, ``scan_out[5]``
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - ``scan_out[6]``
     - 586.4, 588.4
     - 581.1, 559.7
     - 324.6, 326.3
     - 315.6, 311.5
   * - ``scan_out[7]``
     - 611.7, 615.9
     - 602.5, 578.1
     - 337.7, 339.9
     - 325.7, 321.5

Chain 3 keeps its last register, yet its arcs rose by up to 5.6 ps at SS. Its end net runs down the same corridor
as the new branches, so coupling is the likely cause, which was not analysed further. Other arcs of the Liberty
views move by tenths of a picosecond.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - eco1
     - eco2
   * - setup at SS (func, shift)
     - +10.7 ps, +4,561 ps
     - +10.5 ps, +4,561 ps
   * - hold at FF (both modes)
     - +12.4 ps
     - +12.4 ps
   * - worst slew and load at SS
     - 267.6 ps, 12.61 fF
     - 267.7 ps, 12.61 fF
   * - clk at SS: mean, skew
     - 323.1 ps, 47.8 ps
     - 323.1 ps, 47.8 ps
   * - axi_clk from clk at SS and FF
     - -2.5 ps, -22.0 ps
     - -2.4 ps, -21.9 ps
   * - clock pin slew at TT
     - 54.1 ps
     - 54.1 ps
   * - Vt mix: SLVT, LVT, RVT, SRAM flavour
     - 1.97%, 2.93%, 39.06%, 56.04%
     - 1.97%, 2.93%, 39.06%, 56.04%
   * - standard-cell leakage at TT and SS
     - 12.29 uW, 104.32 uW
     - 12.29 uW, 104.32 uW
   * - placed standard cells, area
     - 42,505, 6,396.6 um2
     - 42,505, 6,396.6 um2
   * - wire length (M5, M6, M7)
     - 292,750 um (21,400, 12,465, 4,215)
     - 293,149 um (21,604, 12,502, 4,215)
   * - power at the workload (TT)
     - 68.95 mW
     - 68.95 mW
   * - static IR drop (TT, workload)
     - 0.75% (5.27 mV on VSS)
     - 0.75% (5.27 mV on VSS)
   * - router violations, DRC errors
     - 0, 0
     - 0, 0
   * - scan chains (registers)
     - 779, 778, 778, 778, 778, 779, 778, 778
     - 780, 779, 779, 773, 779, 778, 779, 779

The eco1 column is sign-off's run e1, whose figures equal release 1.2's. The Vt mix and leakage of eco2 come from
``scripts/vt_mix.tcl`` in its own checks. The block's worst setup path (``u_axi_reset.rst_n_q`` to
``u_picture_control.sad_threshold[4]``) lost 0.14 ps to the changed coupling.

Not done
--------

- The scan shift simulation checks each chain end to end. No test compares the chain view's sense of single cells
  with a simulation.
- The choice judged six candidates a chain and took the nearest that passed. A register of another chain, or one
  nearer the ports, was not looked for, since no ``clk`` register with a reset lies west of the column below
  y = 61 um.
- ``make ir-margin`` was not run on eco2, since no cell changed.
