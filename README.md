# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. The design is not
signed off.

![placed layout](runs/p2/placed.png)

| target | specification | measured | run |
|---|---|---|---|
| setup at SS after placement, scan_en held low | WNS no worse than -47 ps | -59 ps, TNS -262 ps, 6 endpoints (`win_req_ready` feeds the request y adder) | p2 |
| cells | about 50,000 | 39,294 placed, plus 3,196 taps and 6 SRAMs (ENGINES = 13) | p2 |
| utilization at floorplan | 53% in a 2:1 core | 53.46%, core 224.10 x 112.05 um, die 226.26 x 114.21 um | p2 |
| Vt mix before recovery | SLVT at most 32%, RVT at least 35% (after recovery) | RVT 85.0%, LVT 7.0%, SLVT 7.9% | p2 |
| global-route overflow | none | 0 | p2 |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 cycles | 9 | bench workload |

Run p2 is synthesis through detailed placement of this commit's RTL with the committed flow at 8 threads, timed at
SS with 5% OCV, the specification's uncertainty, ideal clocks and placement parasitics. SRAM timing rests on
typical-only views with a 10% derate, so those figures are estimates.

## Status
Closed: specification documents, reference model and cases, RTL, self-checking bench (all runs pass, mutants pass
with 4 survivors), constraints, flow through placement (run p2), where `signoff --early` ends
SIGNOFF PARTIAL with lock, taps, exceptions, constrained and sdc passing, and the floorplan check passes.
Open: placed WNS misses the -47 ps aim; CI runs only the model tests and `signoff run --only lock,design,bench`, not yet the flow,
`--early` or the floorplan check; scan stitching, clock trees, routing and sign-off are not started.

## Tools
The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts, Yosys, Verilator and
Python 3 with pytest. Test command: `make ci`.
