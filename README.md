# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. The delivered database
is leakage-recovered to the specification's Vt mix. Run r6 of commit ae99773 gives **SIGNOFF PASS** from the
machine's `signoff` command on both the base database and the recovered one.

![routed layout of the recovered database, run r6](runs/r6/final.png)

| target | specification | measured on the recovered database | run |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 941 ps met | +7.8 ps (func), +4,589 ps (shift at 10 ns) | r6, ae99773 |
| hold at FF, 8 ps uncertainty | met | +8.3 ps in both modes | r6, ae99773 |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 2.07%, LVT 1.61%, RVT 36.32%, SRAM flavour 60.00% | r6, ae99773 |
| leakage | recovered as far as slack allows | standard cells 12.0 uW at TT (32.4 before recovery), 99.9 uW at SS (240.0 before) | r6, ae99773 |
| cells | about 50,000 placed | 42,284 placed standard cells (6,378 um2), 38,962 after synthesis, 6 SRAMs, `ENGINES` = 13 | r6, ae99773 |
| outline | 53% utilization in a 2:1 core, die at most 25,965 um2 | die 226.80 x 114.48 um (25,964 um2), core 224.64 x 112.32 um, 54.7% with macros | r6, ae99773 |
| static IR drop | at most 3% per rail | 0.75% (5.3 mV), fed at the 189 M7 points of each rail under the top's M8 grid | r6, ae99773 |
| routing and DRC | clean, signals on M1 to M7 | 0 router violations, 0 DRC errors, nothing on M8 or M9 | r6, ae99773 |
| slew and load at SS | Liberty limits (320 ps, 23.04 fF) | worst 284.3 ps and 12.63 fF | r6, ae99773 |
| clock trees | axi_clk within 30 ps of clk, SRAMs on an early tap | clk 313.7 ps mean, 47.9 ps skew at SS; axi_clk +7.5 ps at SS and -14.3 ps at FF from clk; SRAM leads in band at both corners | r6, ae99773 |
| scan | 8 chains within 5%, lockup latch between domains | 778 or 779 registers a chain, 1 lockup latch, shift simulation passes on the final netlist | r6, ae99773 |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 cycles | 9 | bench workload |
| coverage, mutants | 90% lines and branches | 99.74% lines, 99.46% branches, 29 of 30 mutants and 18 of 20 control mutants caught | r6 sign-off |

Power at the sustained workload is 68.9 mW at the typical corner, 44.2 mW of it in the SRAMs. Figures through the
SRAMs rest on the fakeram models' typical-only views with a 10% derate, and their power on the specification's
figures, so SRAM timing, power, leakage and IR drop are estimates. The run records in `runs/` give the history
from the first placement (p2) to r6, and `runs/r6.rst` compares r6 with r5.

## Release 1.0

Release 1.0 is commit 124b9cc. Later commits change only `README.md` and `runs/`.
- `signoff run --release` on the r6 databases gave SIGNOFF PASS for both configurations. That is 29 checks
  passed on the base and 31 on the recovered database, with `record` passing on all 16 figures.
- `make signoff THREADS=8` was then run from a clean checkout with an empty build folder and an empty environment.
  It started at commit 9efd794 and built both databases, the views and the own checks in 73 minutes. Its sign-off
  runs did not start, because `build/signoff` did not exist yet. Commit 124b9cc fixes that. `make signoff` in the
  same checkout then reused every built stage, since their digests were unchanged, and ran the rest.
- Both configurations ended SIGNOFF PASS, with `record` passing on all 16 figures against r6 and `rebuilt` holding
  the committed views equal to the rebuild. The global-route summary was identical to r6's.
- The own checks passed on the recovered database. On the base they failed in one item, the SRAM input hold aim
  (`u_ctu_sram1`, 15.2 ps against 17 ps, listed under Open), so `make signoff` exits with FAIL.

## Hand-off

`make views VIEWS_VARIANT=recovered` writes the GDS, LEF, Liberty at SS and at FF (each in a session with only its
corner loaded, without the input driver), the netlist, the SPEF and the SDC of each mode into
`build/views/recovered`. The LEF and both Liberty views are also committed in `views/`, and sign-off's `rebuilt`
check holds them equal to every rebuild. `scripts/check_views.py` checks the LEF's pins against the floorplan and
the Liberty's port timing against the port budgets. The integration notes (`doc/integration.rst`) give the outline,
pins, power, clocking with its 10 ps pin skew limit, what the views leave out, and the Vt mix and leakage.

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
- a repair stage on the routed database in `make final`, seen to fix r4 (11 slew misses and a -7.7 ps hold miss
  to none, `runs/r4_repair.rst`), and slew and load margins in repair;
- leakage recovery as an ECO on the routed database (`make recover`), with its own sign-off configuration that
  holds ports, pins, placement, clock trees and wires frozen;
- the full sign-off of both databases of r6 with SIGNOFF PASS, the own checks on the recovered database, and the
  hand-off views.

Open:
- The base database closes with thin margins: setup +0.6 ps at SS and hold +1.1 ps at FF (r5 had +18.5 and
  +5.7 ps). The clock-wire estimate is now fitted to extraction, so extraction no longer adds the 20 to 45 ps of
  setup that the old estimate left, and repair runs with no setup margin. The recovered database has +7.8 and
  +8.3 ps.
- The SRAM input hold aim of 17 ps at FF is missed on the base database by `u_ctu_sram1` (15.2 ps), whose 106 um
  clock branch is driven by a BUFx4 and came out 11 ps slower at FF than estimated. The own clock report fails
  on it, so `make signoff` ends with FAIL on the base's own checks although both sign-off runs pass. The recovered
  database keeps at least 22.9 ps at every SRAM input.
- Trial t7 (`runs/t7.rst`) tried the two fixes that these point to, a BUFx16f at each SRAM tap and a 15 ps setup
  margin in repair. Sign-off timing read setup +23.9 ps and hold +2.0 ps, and every SRAM input kept 23.9 ps of
  hold, but one SRAM lead left its band at FF by 1.2 ps. The two settings are not in the flow.
- The clock pin slew at TT rose to 51.9 ps of the 60 ps limit with the larger sink clusters of the new tree.
- The GDS holds empty fakeram cells, because the kit has no layout for them.

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, bench, coverage, mutants, placement, floorplan and placed-design checks, `signoff --early` |
| `make final` | synthesis to GDS of the base database in `build/flow`, each stage redone only when its inputs' content changes |
| `make recover` | the leakage-recovered database and its GDS, from the base |
| `make views VIEWS_VARIANT=NAME` | the hand-off views of a database in `build/views/NAME` |
| `make vt-mix-reports` | the Vt mix and leakage before and after recovery, in `build/reports` |
| `make own-checks OWN_VARIANT=NAME` | four-state reset, scan shift, Vt mix, clock trees and floorplan on a database |
| `make signoff` | all of the above for both databases, then the full sign-off of both configurations |

Every flow run pins its thread count (`THREADS`, default 8), so a rebuild repeats its results exactly.

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator and Python 3 with pytest. Only
SIGNOFF PASS from `signoff` counts as signed off. Test command: `make ci`.
