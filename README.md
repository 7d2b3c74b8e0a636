# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. Run r5 of commit
b5ff5aa gives **SIGNOFF PASS** from the machine's `signoff` command, and the project's own checks pass on it.

![routed layout of run r5](runs/r5/final.png)

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 28 ps uncertainty | 941 ps met | +18.5 ps (func), +4,653 ps (shift at 10 ns) | r5 |
| hold at FF, 8 ps uncertainty | met | +5.7 ps in both modes | r5 |
| cells | about 50,000 placed | 43,103 placed standard cells (6,475 um2), 38,962 after synthesis, 6 SRAMs, `ENGINES` = 13 | r5 |
| utilization at floorplan | 53% in a 2:1 core | 53.26%, core 224.64 x 112.32 um, die 226.80 x 114.48 um | r5 |
| Vt mix | SLVT at most 32%, RVT at least 35% | RVT 87.7%, LVT 6.6%, SLVT 5.7% before recovery, so no recovery was run | r5 |
| static IR drop | at most 3% per rail | 0.75% (5.3 mV), fed at the 189 M7 points of each rail under the top's M8 grid | r5 |
| routing and DRC | clean, signals on M1 to M7 | 0 router violations, 0 DRC errors, nothing on M8 or M9 | r5 |
| clock trees | axi_clk within 30 ps of clk, SRAMs on an early tap | axi_clk -8.2 ps at SS and -16.8 ps at FF from clk; SRAM leads 44 to 65 ps at SS, 25 to 45 ps at FF | r5 |
| scan | 8 chains within 5%, lockup latch between domains | 778 or 779 registers a chain (0.1%), 1 lockup latch, shift simulation passes on the final netlist | r5 |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 cycles | 9 | bench workload |
| coverage, mutants | 90% lines and branches | 99.74% lines, 99.46% branches, 29 of 30 mutants and 18 of 20 control mutants caught | r5 sign-off |

Power at the sustained workload is 72.1 mW at the typical corner, 44.2 mW of it in the SRAMs. Figures through the
SRAMs rest on the fakeram models' typical-only views with a 10% derate, and their power on the specification's
figures, so SRAM timing, power and IR drop are estimates. The run records in `runs/` give the history from the
first placement (p2) to r5.

## RTL freeze

The RTL is frozen at commit b5ff5aa. The outline is fixed from the 53% utilization at floorplan: core 224.64 x
112.32 um, die 226.80 x 114.48 um (25,964 um2), 2:1 with the long edge north. Later RTL changes need a reason from
a report, a review or a failing test.

## Status

Closed:
- the specification documents, the reference model and its cases;
- the RTL and the self-checking bench (11 runs, 25 s in `signoff`);
- constraints for the func and shift modes, with the floorplan, macro, pin, power-grid, scan-stitch and clock-tree
  scripts;
- routing to GDS and the hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each
  mode);
- the full sign-off of r5 with SIGNOFF PASS, and the own checks (`make own-checks`).

`make signoff THREADS=8` on a fresh clone of commit 0262da0, with an empty environment, rebuilt r5 to GDS and
ended SIGNOFF PASS with the same figures and the own checks passing, in 61 minutes (the `lock` check is not
applicable outside the project's own folder).

Open:
- The three surviving mutants (reset of the scaler's done flag, the start register copied every cycle, one state
  match of the scaler) are judged equivalent by reading, with no test that tells them apart.
- Eleven slew misses on run r4 went away in r5 without a fix aimed at them. A repair stage on the routed database
  is not part of the flow yet.
- Margins are thin. The worst hold path of r5 is the 50 ps input hold of `u_ctu_sram1`, met by 5.7 ps at FF, where
  its clock leads its neighbours by 24.9 ps against the planned 35 ps. The SRAM taps are chosen on the M5 wire
  estimate, and the leads drift by up to 17 ps at extraction. Setup at SS has 18.5 ps, and the skew of the clk tree
  is 69 ps at SS, mostly from the late branches behind the clock gates.

## Use

| command | what it does |
|---|---|
| `make ci` | model tests, bench, coverage, mutants, placement, floorplan and placed-design checks, `signoff --early` |
| `make final` | synthesis to GDS in `build/flow`, each stage redone only when its inputs' content changes |
| `make views` | the hand-off views in `build/views` |
| `make signoff` | `make final`, the views, the own checks and the full sign-off run |

Every flow run pins its thread count (`THREADS`, default 8).

## Tools

The project needs the machine's `signoff` command (the sign-off, version 1.6d), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Icarus Verilog 13, Verilator and Python 3 with pytest. Only
SIGNOFF PASS from `signoff` counts as signed off. Test command: `make ci`.
