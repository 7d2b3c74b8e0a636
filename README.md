# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. The database is
leakage-recovered to the specification's Vt mix. Change 1 (`STATUS[3]`, `start_ignored`) is made on it as an ECO,
and change 2 (known scan outputs after reset) as a metal-only ECO on that. The hand-off is the eco2 database. Run
e2 (commit 7952b76) gives **SIGNOFF PASS** from the machine's `signoff` command on eco2. **Release 1.3 is
commit 2cfface**: a `make signoff` from a clean checkout of it built all four databases, signed each off and passed
every own check (section Release 1.3). The 1.25 GHz grade (section Speed grade) is built from synthesis beside the
released line; its recovered database ends SIGNOFF PASS at 800 ps (run g4, commit 10c49c2) with one own check
missed (an SRAM clock lead, listed). The scan shift mode is timed with a clock through every clock gate from
commit 86aa6d0 on (run s1). Release 1.4 is not declared (section Release 1.4 candidate).

![routed layout of the eco2 database, run e2](runs/e2/final.png)

| target | specification | measured on the eco2 database | run |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 941 ps met | +10.5 ps (func), +4,560.5 ps (shift at 10 ns) | s1, b988870 |
| hold at FF, 8 ps uncertainty | met | +12.4 ps in both modes | s1, b988870 |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 1.97%, LVT 2.93%, RVT 39.06%, SRAM flavour 56.04% | e2, 7952b76 |
| leakage | recovered as far as slack allows | standard cells 12.3 uW at TT (33.0 before recovery), 104.3 uW at SS (243.9 before) | e2, 7952b76 |
| cells | about 50,000 placed (the locked ceiling of 100,000 is twice the plan) | 42,505 placed standard cells (6,397 um2), 39,009 after synthesis, 6 SRAMs, `ENGINES` = 13 | e2, 7952b76 |
| outline | 53% utilization in a 2:1 core, die at most 25,965 um2 | die 226.80 x 114.48 um (25,964 um2), core 224.64 x 112.32 um, 54.8% with macros | e2, 7952b76 |
| static IR drop | at most 3% per rail | 0.75% (5.3 mV), fed at the 189 M7 points of each rail under the top's M8 grid | e2, 7952b76 |
| routing and DRC | clean, signals on M1 to M7 | 0 router-rule violations, 0 DRC errors, nothing on M8 or M9 | e2, 7952b76 |
| slew and load at SS | Liberty limits (320 ps, 23.04 fF) | worst 267.7 ps and 12.61 fF | e2, 7952b76 |
| clock trees | axi_clk within 30 ps of clk, SRAMs on an early tap | clk 323.1 ps mean, 47.8 ps skew at SS; axi_clk -2.4 ps at SS and -21.9 ps at FF from clk; SRAM leads in band at both corners, SRAM input hold at least 31.9 ps at FF | e2, 7952b76 |
| clock pin slew at TT | at most 60 ps | 54.1 ps | e2, 7952b76 |
| scan | 8 chains within 5%, lockup latch between domains, known outputs after reset | 773 to 780 registers a chain (0.9%), 1 lockup latch, every chain ends on a register with a reset; shift and four-state simulations pass on the final netlist | e2, 7952b76 |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 cycles | 9 | bench workload |
| coverage, mutants | 90% lines and branches | 99.74% lines, 99.46% branches, 29 of 30 mutants and 18 of 20 control mutants caught (change 1 revision) | e2 sign-off |

Power at the sustained workload is 68.95 mW at the typical corner, from sign-off's power check. Figures through the
SRAMs rest on the fakeram models' typical-only views with a 10% derate, and their power on the specification's
figures, so SRAM timing, power, leakage and IR drop are estimates. The run records in `runs/` give the history
from the first placement (p2) to r7 and the changes (e1, e2), and `runs/e2.rst` compares eco2 with eco1.

## Change 1

Change 1 adds `STATUS[3]`, `start_ignored`: an ignored start event sets it, the next start that is not ignored
clears it, a core reset clears it and an AXI reset alone leaves it (interface specification, sections Picture start
and Resets). The released RTL and bench stay as they are. The change 1 revision is `eco/rtl.patch` and
`eco/tb.patch`, which `make eco1-sources` applies to copies in `build/eco1`; the eco1 configuration's design file
is `eco/design.json`, and its bench has 12 runs.

`make eco1` runs `eco/eco1.tcl` on the recovered database with the patch netlist `eco/eco1_patch.v`, written on
named nets of the routed database. The script checks every tapped net first and is seen to refuse
`tests/eco1_bad_patch.v` on each run. In run e1 it added 9 cells (1.05 um2) in free sites, with no existing cell
moved, joined the new register to a `clk` leaf and stitched it into a `clk` chain, and routed only the 21 changed
and new nets, on M2 to M4, with 0 router violations. M5 to M7 and their vias are as released. Sign-off's `frozen`
check holds ports, pins, pin order, outline, placement, the clock tree (the new register excepted) and V4 to M7
against the recovered database, and `equiv` proves eco1 equal to the synthesized change 1 revision.

## Change 2

In functional mode each `scan_out` bit shows the last register of its chain. On the released stitch chains 0 to
2 end on SAD-engine datapath registers and chains 6 and 7 on row-port skid registers, none with a reset, so the
four-state simulation of the routed netlists read `scan_out[2:0]` unknown after reset. After change 2 every chain
ends on a register with a reset, and every `scan_out` bit reads a known value after a reset of both domains (its
value is otherwise unspecified, and the top must not use it). No function, port, cell or port budget changes.

`make eco2` runs `eco/eco2.tcl` on the eco1 database. For each of the five chains it moves one `clk` register with
a synchronous reset from chain 3, west of the window SRAM column, to the chain's end: three nets a chain, fifteen
in all, no cell added, removed, resized or moved, fill included. It judges six candidates a chain on functional
setup with the new branch, slew and load, and the three new scan paths, and prints each with its figures, and it
is seen to refuse the wrong picks of `tests/eco2_bad_pick.txt` on each run. Only the fifteen nets are routed. The
end nets of chains 0 and 1 cross the column on M6, so M2 to M6 and V1 to V5 changed while V6 and M7 are held
(run record e2). Sign-off's `frozen` check holds ports, pins, pin order, outline, placement, base layers, the clock
tree, V6 and M7 against eco1 with 0 cells added, removed, resized or moved, and `equiv` proves eco2 equal to the
synthesized change 1 revision. The chain lengths are now 780, 779, 779, 773, 779, 778, 779 and 779, so the sense
at `scan_out` of chains 0, 1, 2, 3, 6 and 7 flipped. `views/mistley_tme_scan_chains.txt` gives the new order with
every cell's sense, for the top's pattern generation.

## Speed grade (1.25 GHz)

The grade is the change 1 revision (`STATUS[3]`) synthesized, placed and routed anew at 800 ps in the released
outline, with the released pins, pin order and macro places, so that the chip's floorplan takes either macro. Its
constraints are `constraints/func_1250.sdc` and `constraints/shift_1250.sdc`, its settings `flow/config_1250.mk`,
and its sign-off configuration `signoff/mistley_tme_1250.toml` with the locked `signoff/mistley_tme_1250.limits.toml`.
`make g1250` builds the closed database (variant `g1250`) and `make g1250-recover` the recovered one
(`g1250_recovered`), the grade's hand-off. The plan's section Speed grade derives the targets.

- Run g1 (record `runs/g1.rst`) took the unchanged RTL to global route at 800 ps: -3.9 ps of setup, no overflow,
  7.2% SLVT after the tree's repair, every path class within a few picoseconds. So the grade needs no RTL change,
  and `g1250/` holds only the design file.
- Run g2 (record `runs/g2.rst`) added the grade's stitch, which ends every chain on a register with a reset, and
  put the control ports' registers and gates at their pins; one Vt swap by the grade's ECO script
  (`flow/g1250/final_vt_eco.tcl`) closed `hop_ready` after the routed repair. Its own checks missed one SRAM lead
  (81.3 ps) and two `scan_out` arcs in the Liberty view (-6.4 and -4.3 ps).
- Run g3 (record `runs/g3.rst`) moved the chain-end registers to their `scan_out` pins and was stopped after the
  tree, because two of them fed the select and update loop (-79.3 ps).
- Run g4 (record `runs/g4.rst`) is the grade as it stands. The stitch takes chain ends with at least 150 ps of
  slack after global placement, and the port stage puts them at their `scan_out` pins. The SRAM lead is aimed at
  62 ps (56 to 68 ps on the tree's estimate). The Vt-swap stage names an end flop when every logic cell of a failing
  path is already SLVT: six `hop_ready` ends in `u_result_queue` went to LVT or SLVT. Sign-off of
  `g1250_recovered`: setup +8.0 ps at SS, hold +8.3 ps at FF, SLVT 5.28% and RVT 42.54%, 82.12 mW at TT, IR drop
  1.07%, 44,673 standard cells (6,584.5 um2), clock pin slew 56.5 ps at TT, every port arc within its budget in
  the Liberty views, and `frozen` against eco2 (ports, pins, pin order, outline) passing. It ended **SIGNOFF
  PASS** (31 checks; commit 10c49c2, figures in `runs/signoff.csv`), and so did `g1250` before recovery (setup
  +7.3 ps, hold +8.4 ps). One own check misses: `u_field_sram1`'s SRAM lead at SS is 35.7 ps against 60 +- 20
  (listed in `signoff/pending`). Run s1 timed its shift mode with a clock through every clock gate: setup
  +4,580.6 ps and hold +8.3 ps (+4,637.2 and +8.4 ps on `g1250`).
- Run g5 (record `runs/g5.rst`, commit e3e6e68) was the third attempt at the SRAM lead: the tree stage tried
  stronger buffers beside each SRAM (`SRAM_LEAD_DRIVES`), a step of 2 to 11 ps in place of a 24 ps delay buffer, and
  every lead came into its band after extraction (54.4 to 68.1 ps at SS). But its changed tree left `hop_ready` into
  `u_result_queue` 2.7 ps short of setup after the routed repair and eight end-flop swaps, so its final stage failed
  and it has no final database. The grade is built without the setting, as in g4, and the lead stays listed.

The locked bench passes on the grade's RTL (145.78 cycles per hop, turnaround 9), with 99.74% line and 99.46%
branch coverage and the same three surviving mutants (5, 98 and 110) as the change 1 revision, for which the plan's
section Verification gives the argument. The four-state simulation of the grade's RTL passes.

## Release 1.4 candidate

The candidate for release 1.4 is commit 78d6d01: release 1.3 with the 1.25 GHz grade beside it, handed off as the
`g1250_recovered` database of run g4 and its views in `views/g1250/`. The released line (base, recovered, eco1,
eco2) is release 1.3's.
- `make signoff THREADS=8` ran from a clean checkout of 78d6d01 with an empty build folder and an empty
  environment, without `--record`. It built the six databases from synthesis, the views, the Vt-mix reports and
  the own checks, and every stage and own check ran to its end with release 1.3's and run g4's figures. The rebuilt
  views, chain orders and Vt-mix reports are byte-equal to the committed ones.
- `signoff run --release` on the same databases was started beside its sign-offs, and the ten sign-offs together
  ran the machine out of memory: the recovered and eco2 sign-offs of `make signoff` were killed, so it did not end
  passing. The two were rerun alone on the same build and ended SIGNOFF PASS (30 checks each), as did base (28),
  eco1 (30) and the grade (30) within `make signoff`; every `record` check matched `runs/signoff.csv`.
- Release 1.4 needs one more `make signoff` from a clean checkout with nothing else on the machine.

Commit 86aa6d0 changed the shift constraints of both lines, so the candidate's shift-mode sign-off no longer
stands for the project as it is. Release 1.4 needs a `make signoff` from a clean checkout of a commit that
includes that change, with nothing else on the machine. Run s1 (`runs/s1.rst`) rebuilt the six databases from a
clean clone of ad171df and signed off the five configurations (SIGNOFF PASS on each), but it took in two later
commits during its run, its `make signoff` was stopped before its own sign-offs, which were then run by hand, and
the own checks of eco1 and eco2 were not run in it.

The record is `runs/release_1_4.rst`. The commits after 78d6d01 add run g5 and its flow option
(`SRAM_LEAD_DRIVES`, empty as committed) and change the records; with the option empty, the grade's tree database
built with the flow files of commit 0427ec3 is byte-equal to the one built at 78d6d01 (`4_1_cts.odb` and `4_cts.odb` compared), and
the stages before the tree have the same inputs.

## Release 1.3

Release 1.3 is commit 2cfface (local tag `release-1.3`): release 1.2 with change 2, handed off as the eco2
database and its views.
- `signoff run --release` on the four databases of runs e1 and e2 gave SIGNOFF PASS on each: 29 checks passed on
  the base, 31 on the recovered, 31 on the eco1 and 31 on the eco2 database, with `lock` and `record` passing.
- `make signoff THREADS=8` was run from a clean checkout of 2cfface with an empty build folder and an empty
  environment, without `--record`, in 2 hours 27 minutes. It built the four databases from synthesis with their
  GDS and views, the Vt-mix reports, the own checks and the four-state netlist simulation on each, and signed off
  the four configurations side by side at 3 jobs each. It ended "the four configurations and the own checks
  passed".
- All four ended SIGNOFF PASS (28, 30, 30 and 30 checks passed). `lock` was not applicable, since that checkout lay
  outside the workspace that holds the locked limits; `record` passed its 16 figures in each configuration.
- Every sign-off figure equals the `--release` runs' exactly (the RTL simulation's run time aside), and so the
  figures of this README. The eco2 stage's log equals run e2's, its DEF is byte-equal to e2's, and the rebuilt
  views and chain order are byte-equal to the committed ones.
- The four-state simulation of the eco2 netlist passed; those of base, recovered and eco1 failed as listed in
  `signoff/pending`.

The record is `runs/release_1_3.rst`.

## Release 1.2

Release 1.2 is commit 6fe06da: release 1.1 with change 1, handed off as the eco1 database and its views.
- `signoff run --release` on the three databases of run e1 gave SIGNOFF PASS on each: 29 checks passed on the
  base, 31 on the recovered and 31 on the eco1 database, with `lock` and `record` passing.
- `make signoff THREADS=8` was run from a clean checkout of 6fe06da with an empty build folder and an empty
  environment, without `--record`, in 2 hours 7 minutes. It built the base, recovered and eco1 databases from
  synthesis with their GDS and views, the Vt-mix reports and the own checks on each, and signed off the three
  configurations. It ended "the three configurations and the own checks passed".
- All three ended SIGNOFF PASS (28 checks passed on the base, 30 on the recovered and 30 on the eco1 database).
  `lock` was not applicable, since that checkout lay outside the workspace that holds the locked limits; `record`
  passed its 16 figures in each configuration against the committed `runs/signoff.csv`.
- Every sign-off figure equals run e1's exactly (the RTL simulation's run time aside). The global-route summary
  (setup 17.2 ps, hold 9.4 ps, no overflow) and the repair stage (hold -1.4 to +9.6 ps) equal r7's, the ECO
  stage's log equals e1's, and the rebuilt views and Vt-mix reports are byte-equal to the committed ones.
- The four-state simulation of the eco1 netlist failed as listed in `signoff/pending` (section Status, Open).

The record is `runs/release_1_2.rst`.

## Release 1.1

Release 1.1 is commit b76dbbe, the base and recovered databases without change 1.
It replaces release 1.0 (commit 124b9cc), whose `make signoff` failed one own check on the base database (SRAM
input hold of 15.2 ps against the 17 ps aim).
- `signoff run --release` on the r7 databases gave SIGNOFF PASS for both configurations: 29 checks passed on the
  base and 31 on the recovered database, with `record` passing on all 16 figures.
- `make signoff THREADS=8 SIGNOFF_ARGS=--record` was run from a clean checkout of b76dbbe with an empty build
  folder and an empty environment. It built both databases from synthesis, their GDS
  and views, the Vt reports and the own checks on both, and signed off both configurations, in 125 minutes.
- Both configurations ended SIGNOFF PASS (27 checks passed on the base, 29 on the recovered database). `lock` was
  not applicable there, since that checkout lay outside the workspace that holds the locked limits, and `record`
  is not applicable in a run that writes `runs/signoff.csv`; the `--release` runs above passed both.
- The own checks passed on both databases: four-state reset, scan shift, Vt mix, the clock report at SS and FF,
  and the floorplan. `make signoff` ended with "both configurations and the own checks passed".
- Its global-route summary and repair-stage figures equal run r7's, its figures equal r7's sign-off figures, and
  its rebuilt views are byte-equal to the committed ones. `runs/signoff.csv` holds that run's figures.

## Hand-off

`make views` writes the GDS, LEF, Liberty at SS and at FF (each in a session with only its corner loaded, without
the input driver), the netlist, the SPEF, the SDC of each mode and the scan chain order of the eco2 database into
`build/views/eco2` (`VIEWS_VARIANT=NAME` for another database). The LEF, both Liberty views and the chain order are
committed in `views/`, with the Vt-mix reports of the base and recovered databases, and sign-off's `rebuilt` check
holds them equal to every rebuild; `views/eco1/` keeps eco1's LEF and Liberty. The LEF is release 1.1's. The
Liberty views differ from eco1's by the `clk` to `scan_out` arcs of the changed chains (run record e2).
`scripts/check_views.py` checks the LEF's pins against the floorplan and the Liberty's port timing against the
port budgets. The integration notes (`doc/integration.rst`) give the outline, pins, power, clocking with its 10 ps
pin skew limit, what the views leave out, the Vt mix and leakage, and the change lists of changes 1 and 2.

## RTL freeze

The RTL is frozen at commit b5ff5aa. The outline is fixed from the 53% utilization at floorplan: core 224.64 x
112.32 um, die 226.80 x 114.48 um (25,964 um2), 2:1 with the long edge north. Later RTL changes need a reason from
a report, a review or a failing test.

## Status

Closed:
- the specification documents, the reference model and its cases;
- the RTL and the self-checking bench (11 runs), with the argument for the three mutants that no test can catch
  in the plan's section Verification;
- constraints for the func and shift modes, with the floorplan, macro, pin, power-grid, scan-stitch and clock-tree
  scripts;
- a repair stage on the routed database in `make final`, seen to fix r4 and r7, which writes its database before
  extraction (run record r7);
- the SRAM clock branches, with a BUFx16f at each tap and the lead held at both corners;
- leakage recovery as an ECO on the routed database (`make recover`), with its own sign-off configuration;
- change 1 as an ECO on the recovered database (`make eco1`), with its specification, RTL and bench revision, its
  own sign-off configuration and `[frozen]` table, the hand-off views from eco1 and run record e1;
- release 1.2 at commit 6fe06da, with SIGNOFF PASS on the three configurations from a clean checkout;
- release 1.3 at commit 2cfface, with SIGNOFF PASS on the four configurations from a clean checkout;
- the scan shift simulation compares every register and the lockup latch with the chain view's order and sense
  after a known shift: it passes on eco2 against the committed view (6,227 cells), and `make scan-view-bad-test`
  sees it fail on `tests/scan_view_bad_sense.txt`, a view with one register's sense flipped (design review J1);
- the procedures that change 1 and change 2 share are in `eco/eco_common.tcl`, which both ECO scripts source with
  their message prefix; the rebuilt eco1 and eco2 ODB and DEF are byte-equal to runs e1 and e2, and their GDS and
  SPEF differ only in the writers' date stamps (design review J2);
- the grade's first run at 800 ps (g1) and the decision that it needs no RTL change;
- the 1.25 GHz grade's hand-off database `g1250_recovered` from run g4 (commit 10c49c2): SIGNOFF PASS at 800 ps
  with its rows in `runs/signoff.csv`, every port arc within its budget in its Liberty views, the Vt mix met
  (SLVT 5.28%, RVT 42.54%), the four-state and scan shift simulations passing, and its views in `views/g1250/`;
- change 2 as a metal-only ECO on the eco1 database (`make eco2`), with its specification, its own sign-off
  configuration and `[frozen]` table (0 cells added, removed, resized or moved), the hand-off views and chain order
  from eco2 and run record e2, in which eco2 ended SIGNOFF PASS and every own check on eco2 passed, the four-state
  simulation of the eco2 netlist among them;
- in run e1, SIGNOFF PASS on the base and recovered databases rebuilt from the released RTL and on eco1 (the last
  in a run with `--record`, which wrote eco1's rows of `runs/signoff.csv`), and every own check on eco1 passed:
  four-state reset on the change 1 RTL, scan shift with the lengthened chain, Vt mix, the clock report at SS and
  FF, and the floorplan;
- the scan shift mode times every scan register (run s1): the shift constraints hold the scan registers' SE pins
  at 1 and leave `scan_en` free, because with the kit's Liberty a clock gate whose SE is held at 1 passes no clock
  in OpenSTA. The placed-design gate runs the full `check_setup` in both modes again, on the base's and the grade's
  placed databases, and `make check-placed-shift-bad-test` sees it fail on 6,859 untimed endpoints with the old
  case on the port. Sign-off's timing passes in both modes on all six databases, with the shift-mode hold at FF
  equal to the functional one on each, and the five configurations end SIGNOFF PASS on run s1's build (29 checks
  on the base, 31 on each of the others). Sign-off's own copy of the kit's Liberty drops the clock gates' arc
  condition, so its shift figures before the change already covered every register (run record s1);
- the final stage's stock IR report is off, because it fed the grid at the tool's own points with the tool's default
  activity, and `make ir-margin` gives the SS figure at sign-off's feed points as a margin beside sign-off's check
  (plan, section Power grid). On the recovered database it reads 3.36% on VDD and 3.31% on VSS of 0.7 V at 113 mW.

Open:
- The four-state reset simulation of the released netlists (base, recovered and eco1, releases 1.1 and 1.2) reads
  `scan_out[2:0]` unknown with `scan_en` low, because three scan chains end on datapath registers without reset.
  It is listed in `signoff/pending` under those three names, and change 2 fixes it on eco2; a miss on eco2 fails.
- The 1.25 GHz grade misses one own check: `u_field_sram1`'s SRAM clock lead at SS is 35.7 ps against 60 +- 20
  on the hand-off (run g4). Three attempts missed it: g2 left `u_ctu_sram1` at 81.3 ps, g4 `u_field_sram1` at
  35.7 ps, and g5 had every lead in band but missed setup on `hop_ready` by 2.7 ps and has no final database.
  Listed in `signoff/pending` as `clock-report-g1250`.
- The `hop_ready` paths into `u_result_queue` are the grade's weak point: 287 ps of enable cone from the port to 64
  registers on a leaf that arrives 71 ps (derates included) before the register from which the port budget counts.
  In g4 six end flops in LVT or SLVT closed them (+4.5 ps in the flow, +8.0 ps at sign-off); in g5 eight left
  -2.7 ps. A fix at the cause (a shorter enable cone, for example in the result queue's RTL) has not been tried.
- Release 1.4 is not declared: the clean `make signoff` of its candidate 78d6d01 lost two of its five sign-offs to
  the out-of-memory killer, and the shift constraints have changed since (section Release 1.4 candidate).
- Change 1 moves some port timing, though every arc stays within its budget: `s_axi_araddr` setup up to 37.4 ps and
  hold up to 32.1 ps later at SS, and the ready outputs 7.9 ps later at SS (run record e1).
- On the released eco2 database, `u_field_sram1`'s SRAM lead at SS is 45.4 ps, 5.4 ps inside its band of
  60 +- 20, because the delay buffer that trims the lead takes about 24 ps at a step.
- axi_clk runs 21.9 ps ahead of clk at FF on eco2, inside the 30 ps limit.
- The clock pin slew at TT is 54.1 ps of the 60 ps limit.
- The GDS holds empty fakeram cells, because the kit has no layout for them, and every SRAM figure is an estimate.

The locked `cells` figure (100,000) is a ceiling at twice the planned size, because synthesis settings alone move
the count by half (design review, finding N1); the design has 42,505 placed standard cells against the plan's
about 50,000.

## Use

| command | what it does |
|---|---|
| `make ci` | in two lanes side by side, each with its log in `build/`: model tests, bench, coverage and mutants of both RTL revisions and the bench on the grade's RTL (`make ci-rtl`); placement, floorplan and placed-design checks and `signoff --early` (`make ci-flow`). It fails if either lane fails |
| `make final` | synthesis to GDS of the base database in `build/flow`, each stage redone only when its inputs' content changes |
| `make recover` | the leakage-recovered database and its GDS, from the base |
| `make eco1` | change 1 on the recovered database, and its GDS (after `make eco1-synth`, the synthesized change 1 revision) |
| `make eco2` | change 2 on the eco1 database, and its GDS |
| `make check-placed`, `make g1250-check-placed` | the placed-design gate in both modes on the base's or the grade's placed database: `check_setup` with unconstrained endpoints and unclocked registers, constraints that match nothing, legal cells and macros, supplies |
| `make check-placed-shift-bad-test` | the gate in shift mode with `scan_en` held at its port, which must fail on the untimed endpoints behind the clock gates (6,859 on the CI placement) |
| `make views [VIEWS_VARIANT=NAME]` | the hand-off views of eco2, or of another database, in `build/views/NAME` |
| `make vt-mix-reports` | the Vt mix and leakage before and after recovery, in `build/reports` |
| `make own-checks OWN_VARIANT=NAME` | four-state reset, scan shift, Vt mix, clock trees and floorplan on a database |
| `make four-state-netlist OWN_VARIANT=NAME` | four-state reset simulation of a database's netlist (`FOUR_STATE_STRICT=1` fails any miss) |
| `make ir-margin IR_VARIANT=NAME` | static IR drop at SS with the default activity, at sign-off's feed points |
| `make g1250`, `make g1250-recover` | the grade's closed and recovered databases (run `make g1250-route` to stop at routing) |
| `make g1250-classes CLASSES_STAGE=4_cts` | the grade's path classes, SRAM inputs and port slacks on a stage's database |
| `make g1250-views`, `make g1250-vt-mix-reports` | the grade's hand-off views and Vt-mix reports |
| `make g1250-own-checks G1250_OWN=NAME`, `make g1250-four-state-netlist G1250_OWN=NAME` | the own checks on a grade database |
| `make g1250-signoff [G1250_JUDGED=g1250]` | sign-off of the grade's recovered database, or of the one before recovery |
| `make bench-g1250`, `coverage-g1250`, `mutants-g1250` | the locked bench, coverage and mutants on the grade's RTL |
| `make g1250-early` | `signoff --early` on the grade's placed database; outside CI, because the grade's synthesis and placement would take CI past 20 minutes |
| `make scan-view-bad-test` | the scan shift simulation on eco2 against a view with one sense flipped, which must fail on that register |
| `make signoff` | all of the above for the six databases, then the full sign-off of the five configurations |

Every flow run pins its thread count (`THREADS`, default 8 as released), so a rebuild repeats its results exactly.
The flow stages of `make signoff` run one at a time at `THREADS` threads, and its five sign-offs run side by side at
`SIGNOFF_JOBS` jobs each (default 3), 15 in all, within the machine's 15 cores.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator, `patch`, and Python 3.11 or later
(for `tomllib`) with pytest. Only SIGNOFF PASS from `signoff` counts as signed off. Test command: `make ci`.
