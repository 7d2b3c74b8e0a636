Run e1: change 1 as an ECO on the recovered database
====================================================

Run e1 is ``make eco1 THREADS=8`` in the project's build folder on commit 5eb98fe, after ``make recover`` had
rebuilt the base and recovered databases from the released RTL and scripts on the same machine. It was followed by
``make views``, ``make own-checks OWN_VARIANT=eco1`` and ``make four-state-netlist OWN_VARIANT=eco1``, and by
``signoff run`` of the three configurations at 4 to 6 cores::

    SIGNOFF PASS mistley_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mistley_tme_recovered: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL mistley_tme_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    SIGNOFF PASS mistley_tme_eco1: 30 passed; not applicable: antenna, levels, faults, record

The first eco1 run failed only ``record``, because ``runs/signoff.csv`` had no row for the new configuration. The
second, with ``--record``, wrote eco1's rows into ``runs/signoff.csv`` and so has ``record`` not applicable. The
recovered run is the second of this session: the first failed ``rebuilt`` alone, because the committed Liberty
views had been replaced by eco1's while it ran; the recovered configuration now compares only the LEF, which eco1
shares.

.. image:: e1/final.png

The rebuilt base and recovered databases
----------------------------------------

The machine's build folder was empty at the start of the session, so ``make recover`` rebuilt both databases from
synthesis. The global route ended with no overflow and with 17.2 ps of setup and 9.4 ps of hold on its estimate, and
the repair stage found and fixed the same -1.4 ps hold miss as on r7::

    routed_repair: before repair: setup at SS worst 16.0 ps, total 0.0 ps
    routed_repair: before repair: hold at FF worst -1.4 ps, total -1.4 ps
    routed_repair: after repair: setup at SS worst 16.0 ps, total 0.0 ps
    routed_repair: after repair: hold at FF worst 9.6 ps, total 0.0 ps

Recovery then gave the same Vt mix as r7 (SLVT 1.97%, LVT 2.93%, RVT 39.07%, SRAM flavour 56.03%), and sign-off
gave the base and recovered figures of the table below.

The patch as built
------------------

The patch (``eco/eco1_patch.v``) taps nine nets of the routed recovered database and moves one pin, the D input of
``s_axi_rdata[3]``'s register. The script read each tapped net's setup slack at SS first::

    eco1: tapped net _26838_: worst setup slack at SS 19.6 ps, new loads BUFx2_ASAP7_75t_SRAM
    eco1: tapped net u_axi_regs.core_reset: worst setup slack at SS 39.5 ps, new loads BUFx2_ASAP7_75t_SRAM
    eco1: tapped net _01852_: worst setup slack at SS 228.1 ps, new loads AND4x1_ASAP7_75t_SRAM
    eco1: tapped net _01853_: worst setup slack at SS 224.3 ps, new loads AND4x1_ASAP7_75t_SRAM
    eco1: tapped net _26839_: worst setup slack at SS 68.2 ps, new loads AND4x1_ASAP7_75t_SRAM
    eco1: tapped net _01985_: worst setup slack at SS 179.9 ps, new loads AO22x1_ASAP7_75t_SRAM
    eco1: tapped net _26625_: worst setup slack at SS 403.0 ps, new loads NOR2x1_ASAP7_75t_SRAM
    eco1: tapped net net4692: worst setup slack at SS 486.2 ps, new loads AO21x1_ASAP7_75t_SRAM
    eco1: tapped net _07209_: worst setup slack at SS 260.5 ps, new loads AO21x1_ASAP7_75t_SRAM

The reset condition ``_26838_`` (both domains out of reset) and the core reset register's output net have 19.6
and 39.5 ps, under the script's 60 ps, and each is loaded through a BUFx2. The added cells, all in the SRAM flavour,
the highest Vt, 1.05 um2 in all::

    eco1: cell eco1_reset_ok_buffer BUFx2_ASAP7_75t_SRAM flavour SRAM at (7.965, 85.725) um
    eco1: cell eco1_core_reset_buffer BUFx2_ASAP7_75t_SRAM flavour SRAM at (7.803, 82.485) um
    eco1: cell eco1_event AND4x1_ASAP7_75t_SRAM flavour SRAM at (8.127, 87.345) um
    eco1: cell eco1_event_inv INVx1_ASAP7_75t_SRAM flavour SRAM at (7.101, 84.375) um
    eco1: cell eco1_select AO22x1_ASAP7_75t_SRAM flavour SRAM at (6.723, 83.295) um
    eco1: cell eco1_reset NOR2x1_ASAP7_75t_SRAM flavour SRAM at (6.912, 81.675) um
    eco1: cell u_picture_control.start_ignored$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_SRAM flavour SRAM at (5.751, 78.975) um
    eco1: cell eco1_status NOR2x1_ASAP7_75t_SRAM flavour SRAM at (6.102, 72.495) um
    eco1: cell eco1_rdata3 AO21x1_ASAP7_75t_SRAM flavour SRAM at (4.644, 65.205) um

The register joined the ``clk`` leaf ``clknet_leaf_4_clk_regs``, whose nearest register is 0.8 um away and whose
wire lies on M2 to M4 alone, and went into the chain between ``u_picture_control.fallback_count[9]`` and
``u_picture_control.hop_count[8]``, both on ``clk``, with no detour. Its scan enable comes from that neighbour's net,
``net6255``. Fifteen fill cells gave their sites to the new cells, and single-site fill closes the rest of their
span.

The nets changed, with their wire in um on each metal layer and their vias on each cut layer::

    eco1: changed net _26838_: before M2 0.70, M3 5.87, V1 4, V2 8; after M2 1.15, M3 6.05, M4 0.10, V1 5, V2 10, V3 2
    eco1: changed net u_axi_regs.core_reset: before M2 1.03, M3 1.21, V1 4, V2 6; after M2 2.32, M3 1.93, V1 5, V2 8
    eco1: changed net _01852_: before M2 1.08, M3 1.39, V1 4, V2 8; after M2 1.28, M3 3.15, M4 0.49, V1 5, V2 10, V3 3
    eco1: changed net _01853_: before M2 2.14, M3 1.46, V1 4, V2 8; after M2 2.07, M3 3.10, M4 0.53, V1 5, V2 10, V3 2
    eco1: changed net _26839_: before M2 0.23, M3 0.22, V1 2, V2 2; after M2 0.34, M3 2.97, M4 0.20, V1 3, V2 5, V3 2
    eco1: changed net _01985_: before M2 4.23, M3 13.88, V1 4, V2 13; after M2 3.19, M3 13.90, M4 1.60, V1 5, V2 14, V3 4
    eco1: changed net _26625_: before M2 4.90, M3 30.76, M4 1.46, V1 4, V2 15, V3 2; after M2 9.38, M3 31.38, M4 3.08, V1 5, V2 26, V3 8
    eco1: changed net net4692: before M2 9.68, M3 14.71, M4 0.24, V1 19, V2 44, V3 2; after M2 10.06, M3 14.91, M4 0.71, V1 20, V2 53, V3 2
    eco1: changed net _07209_: before M3 0.22, V1 1, V2 2; after M2 1.39, M3 1.03, V1 2, V2 2
    eco1: changed net clknet_leaf_4_clk_regs: before M2 15.88, M3 20.05, M4 2.44, V1 31, V2 61, V3 6; after M2 10.57, M3 21.50, M4 8.15, V1 32, V2 62, V3 20
    eco1: changed net _02923_: before M2 1.54, M3 3.44, M4 0.89, V1 5, V2 14, V3 2; after M2 2.03, M3 2.32, M4 0.10, V1 5, V2 11, V3 2
    eco1: changed net net6255: before M2 11.22, M3 31.59, M4 9.11, V1 1, V2 85, V3 21; after M2 12.64, M3 32.66, M4 7.58, V1 3, V2 87, V3 25
    eco1: new net eco1_reset_ok: M2 0.36, M3 1.76, V1 2, V2 4
    eco1: new net eco1_core_reset: M2 0.47, M3 0.70, M4 0.53, V1 2, V2 2, V3 2
    eco1: new net eco1_start_event: M2 1.60, M3 4.23, M4 0.64, V1 3, V2 6, V3 2
    eco1: new net eco1_start_event_n: M2 0.45, M3 1.01, M4 0.24, V1 2, V2 2, V3 2
    eco1: new net eco1_next_n: M2 0.76, M3 1.75, V1 2, V2 2
    eco1: new net eco1_next: M3 2.66, M4 1.54, V1 1, V2 2, V3 2
    eco1: new net eco1_start_ignored_n: M2 2.03, M3 11.42, M4 3.61, V1 3, V2 9, V3 4
    eco1: new net eco1_status_ignored: M2 1.64, M3 7.22, V1 2, V2 4
    eco1: new net eco1_rdata3_next: M2 1.48, M3 1.46, V1 1, V2 4
    eco1: 9 cells added, 12 nets changed, 9 nets added, 15 fill cells replaced
    eco1: layers with changed wires or vias: M2, M3, M4, V1, V2, V3
    eco1: route: the detailed router leaves 0 violations on the change's nets and cells, and marks 0 places on nets that the change leaves alone

Only M2 to M4 and V1 to V3 changed. M5 to M7 and V4 to V6 are as released, which sign-off's ``frozen`` check
confirms.

Routing only the changed nets
-----------------------------

Three attempts failed before this one, and each led to the next step of the script:

1. The detailed router's first pass alone (``-droute_end_iter 0``) kept every released net, which it finds routed,
   but left 62 markers on the change's nets. The router reads 113 markers into the released wiring on its own: a
   run of its first pass on the recovered database with no change at all gave the same 113 (all ``Metal Spacing``
   on M1 and M2 at clock tree cells and the VDD rail), where sign-off's DRC finds no error.
2. With its later passes, the router stopped on ``DRT-1231`` (a pin without access in ``u_search``, far from the
   change): those passes rip up released nets at the 113 markers. Taking the global-route guides off every
   released net, which the router needs to rip a net up, did not help, because it reads the pins of the nets at a
   marker anyway.
3. Holding every released net as a special net, with a copy of its wire as special wiring, kept the router to the
   change: 9, 1 and 0 markers in three passes. Its last step then crashed in ``updateDbAccessPoints``, because
   recovery's master swaps had left a store of pin access that mixes the flow's with none. With the store cleared
   first, the route ended cleanly, but every held net came back without its wire, and timing read a -32.5 ps hold
   miss on ``scan_en`` through a clock tree without wires. The script now detaches each held net's wire for the
   route and attaches it again afterwards.

With the layers left at M2 to M7, the route put 13.1 um of the new net ``eco1_status_ignored`` and short pieces of
``_26625_`` and ``net6258`` on M5. The change's nets are local, so the script routes them on M2 to M4, which left
M5 to M7 as released and read 1 ps better setup and hold.

A first placement put the NOR2 of the read path next to the register, so that the read address path ran from the
decode up to the picture control and back. The Liberty's setup of ``s_axi_araddr`` rose by up to 49 ps at SS. The
script now places a cell on a tapped net by that net's driver, which keeps the read path by the read logic.
The Liberty views of eco1 still differ from release 1.1's, because a path from the read address to a register now
runs through the new cells and the core reset register drives one more load:

- ``s_axi_araddr`` setup rises by up to 37.4 ps at SS (16.0 at FF) and its hold by up to 32.1 ps at SS (12.3 at
  FF), from the address decode ``_26625_`` through ``eco1_status`` and ``eco1_rdata3``;
- the clock-to-output of ``ctu_ready``, ``fld_ready`` and ``win_row_ready`` rises by 7.9 ps at SS (3.3 at FF), and of
  two ``scan_out`` bits by up to 8.0 ps at SS;
- other arcs move by at most 1.3 ps.

``scripts/check_views.py`` holds every arc to the port budgets, and all pass. The change is therefore not free of
port timing, as the plan wanted, though it stays within the budgets.

Timing of the new paths
-----------------------

On extracted parasitics, with the flow's constraints (scan enable free)::

    eco1: u_axi_regs.s_axi_rdata\[3\]$_SDFFE_PN0P_/D setup 221.3 ps at SS, hold 66.8 ps at FF
    eco1: u_picture_control.hop_count\[8\]$_SDFFE_PP0P_/D setup 102.6 ps at SS, hold 49.8 ps at FF
    eco1: u_picture_control.hop_count\[8\]$_SDFFE_PP0P_/SE setup 181.3 ps at SS, hold 188.5 ps at FF
    eco1: u_picture_control.hop_count\[8\]$_SDFFE_PP0P_/SI setup 715.9 ps at SS, hold 44.8 ps at FF
    eco1: u_picture_control.start_ignored$_SDFFE_PN0P_/D setup 255.7 ps at SS, hold 56.7 ps at FF
    eco1: u_picture_control.start_ignored$_SDFFE_PN0P_/SE setup 250.2 ps at SS, hold 189.6 ps at FF
    eco1: u_picture_control.start_ignored$_SDFFE_PN0P_/SI setup 718.8 ps at SS, hold 28.3 ps at FF
    eco1: block: setup 10.7 ps at SS, hold 12.4 ps at FF, 0 slew and 0 capacitance violations

No hold buffer was needed; the stage holds each new endpoint to 15 ps of setup and 10 ps of hold. The block's
worst setup fell from 13.9 to 10.7 ps, on a path that the extra load on the core reset register slows.

Sign-off
--------

``frozen``, against the recovered database that this session rebuilt, passed on all 13 items (ports, pins, pin
order, outline, placement, clock tree with the new register as its one exception, and V4, M5, V5, M6, V6 and M7),
with the figures cells added 9, removed 0, resized 0, moved 0 and nets rerouted 21 (12 changed and 9 new). The
fill cells that gave way are not counted as cells.

``equiv`` proved eco1's netlist equal to the synthesized change 1 revision: 158 of 158 outputs and the next state,
clock and reset of 6,226 of 6,226 registers, with ``scan_en`` held at 0. ``rtl`` proved it against the change 1
RTL, with 2 of 19,899 compare points (``u_fallback_scaler.accumulator_x[29]`` and ``accumulator_y[29]``) resting on
64 random runs, as on release 1.1. ``gatesim`` passed all 12 runs on the synthesized and the final netlist from
three random starts and from all ones, the ``start_ignored`` run among them. The bench, coverage (99.74% lines,
99.46% branches) and mutants (29 of 30, and 18 of 20 control mutants) ran on the change 1 revision. No mutant of
the draw fell in the new logic; five mutants of it made by hand were each caught by the bench.

The own checks on eco1 passed: four-state reset on the change 1 RTL, scan shift through the eight chains with the
lengthened one, Vt mix, the clock report at SS and FF, and the floorplan. The chains hold 779, 778, 778, 778, 778, 779, 778 and 778 registers, with one lockup latch. The SRAM clock
leads and the SRAM input hold are those of the recovered database (worst input hold 31.9 ps at FF).

The four-state simulation of the eco1 netlist fails, as it does on the release 1.1 netlists: ``scan_out[2:0]``
reads unknown with ``scan_en`` low, because chains 0 to 2 end on datapath registers of the SAD engines that have no
reset. The miss is listed in ``signoff/pending`` as ``four-state-netlist``.

The bad patch
-------------

Every ``make eco1`` first runs the script on ``tests/eco1_bad_patch.v``, which taps
``u_picture_control.start_event``, a net that synthesis folded away. The script stopped before changing anything::

    eco1: net u_picture_control.start_event (eco1_set/A) does not exist in the database
    eco1: port u_picture_control.start_event of the patch is used by no cell
    eco1: FAIL the patch does not fit the database (2 problems), nothing was changed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - recovered database
     - eco1
   * - setup at SS (func, shift)
     - +13.9 ps, +4,561 ps
     - +10.7 ps, +4,561 ps
   * - hold at FF
     - +12.3 ps
     - +12.4 ps
   * - worst slew and load at SS
     - 267.6 ps, 12.61 fF
     - 267.6 ps, 12.61 fF
   * - clk at SS: mean, skew
     - 323.1 ps, 47.8 ps
     - 323.1 ps, 47.8 ps
   * - axi_clk from clk at SS and FF
     - -2.5 ps, -22.0 ps
     - -2.5 ps, -22.0 ps
   * - clock pin slew at TT
     - 53.9 ps
     - 54.1 ps
   * - worst SRAM input hold at FF
     - 31.9 ps
     - 31.9 ps
   * - Vt mix: SLVT, LVT, RVT, SRAM flavour
     - 1.97%, 2.93%, 39.07%, 56.03%
     - 1.97%, 2.93%, 39.06%, 56.04%
   * - standard-cell leakage at TT and SS
     - 12.29 uW, 104.32 uW
     - 12.29 uW, 104.32 uW
   * - placed standard cells, area
     - 42,496, 6,395.5 um2
     - 42,505, 6,396.6 um2
   * - power at the workload (TT)
     - 68.95 mW
     - 68.95 mW
   * - static IR drop (TT, workload)
     - 0.75% (5.27 mV on VSS)
     - 0.75% (5.27 mV on VSS)
   * - router violations, DRC errors
     - 0, 0
     - 0, 0

The recovered column is sign-off's run on this session's rebuild, whose figures equal run r7's; the leakage and Vt
mix come from ``scripts/vt_mix.tcl``. The leakage of the nine new cells is below the reports' 0.01 uW step.

IR drop at SS
-------------

``make ir-margin`` solves the grid at SS with the tool's default activity, fed at sign-off's 189 M7 points of each
rail. On the recovered database it gave 23.5 mV (3.36% of 0.7 V) on VDD and 23.2 mV (3.31%) on VSS at 113 mW.
On eco1 it gives the same, 23.5 mV and 23.2 mV at 113 mW. This is a margin figure beside sign-off's typical-corner check, not the specification's limit, which
sign-off holds at the workload's activity. The plan's section Power grid gives what each analysis assumes.

Not done
--------

- ``signoff run --release`` on the three databases gave SIGNOFF PASS on each (29, 31 and 31 checks passed, with
  ``record`` passing on eco1 against the rows that the ``--record`` run wrote). The clean-checkout ``make signoff``
  of all three configurations was not run in this run; it was run afterwards on commit 6fe06da and declared release
  1.2 (run record release 1.2).
- The final stage's stock IR analysis is off. Its r7 figures (4.17% on VDD and 4.45% on VSS, of 0.63 V) were not
  reproduced: ``make ir-margin IR_FEED=pins``, which feeds the grid at its pin shapes as the stock analysis did,
  gave 21.8 and 21.6 mV (3.46% and 3.43% of 0.63 V) on this rebuild's base at 119 mW, where r7's report gave 128 mW.
  Freeing ``scan_en`` did not change it, and the rest of the gap is not explained.
- The SS margin figure is above 3%. The specification's limit applies at the workload, which sign-off checks.
