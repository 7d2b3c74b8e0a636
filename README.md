# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. The delivered database
is leakage-recovered to the specification's Vt mix. Run r7 of commit b76dbbe gives **SIGNOFF PASS** from the
machine's `signoff` command on both the base database and the recovered one.

![routed layout of the recovered database, run r7](runs/r7/final.png)

| target | specification | measured on the recovered database | run |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 941 ps met | +13.9 ps (func), +4,561 ps (shift at 10 ns) | r7, b76dbbe |
| hold at FF, 8 ps uncertainty | met | +12.3 ps in both modes | r7, b76dbbe |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 1.97%, LVT 2.93%, RVT 39.07%, SRAM flavour 56.03% | r7, b76dbbe |
| leakage | recovered as far as slack allows | standard cells 12.3 uW at TT (33.0 before recovery), 104.3 uW at SS (243.9 before) | r7, b76dbbe |
| cells | about 50,000 placed | 42,496 placed standard cells (6,396 um2), 38,962 after synthesis, 6 SRAMs, `ENGINES` = 13 | r7, b76dbbe |
| outline | 53% utilization in a 2:1 core, die at most 25,965 um2 | die 226.80 x 114.48 um (25,964 um2), core 224.64 x 112.32 um, 54.8% with macros | r7, b76dbbe |
| static IR drop | at most 3% per rail | 0.75% (5.3 mV), fed at the 189 M7 points of each rail under the top's M8 grid | r7, b76dbbe |
| routing and DRC | clean, signals on M1 to M7 | 0 router-rule violations, 0 DRC errors, nothing on M8 or M9 | r7, b76dbbe |
| slew and load at SS | Liberty limits (320 ps, 23.04 fF) | worst 267.5 ps and 12.61 fF | r7, b76dbbe |
| clock trees | axi_clk within 30 ps of clk, SRAMs on an early tap | clk 323.1 ps mean, 47.8 ps skew at SS; axi_clk -2.6 ps at SS and -22.0 ps at FF from clk; SRAM leads in band at both corners, SRAM input hold at least 31.9 ps at FF | r7, b76dbbe |
| clock pin slew at TT | at most 60 ps | 53.9 ps | r7, b76dbbe |
| scan | 8 chains within 5%, lockup latch between domains | 778 or 779 registers a chain, 1 lockup latch, shift simulation passes on the final netlist | r7, b76dbbe |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 cycles | 9 | bench workload |
| coverage, mutants | 90% lines and branches | 99.74% lines, 99.46% branches, 29 of 30 mutants and 18 of 20 control mutants caught | r7 sign-off |

Power at the sustained workload is 69.0 mW at the typical corner, from sign-off's power check. Figures through the
SRAMs rest on the fakeram models' typical-only views with a 10% derate, and their power on the specification's
figures, so SRAM timing, power, leakage and IR drop are estimates. The run records in `runs/` give the history
from the first placement (p2) to r7, and `runs/r7.rst` compares r7 with r6.

## Release 1.1

Release 1.1 is commit b76dbbe. Later commits change only `README.md`, `doc/`, `views/README.md` and `runs/`.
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
  to none, `runs/r4_repair.rst`) and r7 (a -1.4 ps hold miss), with slew, load and setup margins in repair; since
  run r7 it writes its database before extraction, which had broken the wires (run record r7);
- the SRAM clock branches, with a BUFx16f at each tap and the lead held at both corners: every SRAM input keeps at
  least 26.4 ps of hold at FF on the base (aim 17 ps);
- leakage recovery as an ECO on the routed database (`make recover`), with its own sign-off configuration that
  holds ports, pins, placement, clock trees and wires frozen;
- the full sign-off of both databases of r7 with SIGNOFF PASS, the own checks on both, and the hand-off views.

Open:
- `u_field_sram1`'s SRAM lead at SS is 45.4 ps, 5.4 ps inside its band of 60 +- 20, because the delay buffer
  that trims the lead takes about 24 ps at a step.
- axi_clk runs 22.1 ps ahead of clk at FF, inside the 30 ps limit.
- The clock pin slew at TT is 53.9 ps of the 60 ps limit.
- The locked size limit plans 100,000 cells, where the specification asks for about 50,000; the design has
  42,496 placed standard cells.
- The GDS holds empty fakeram cells, because the kit has no layout for them, and every SRAM figure is an estimate.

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
