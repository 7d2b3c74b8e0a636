# Mistley-TME

Mistley-TME is the telescopic motion-estimation engine of a broadcast HEVC encoder, built as one flat ASAP7 hard
macro, `mistley_tme`, at 1.0625 GHz (941 ps at SS) with 13 SAD engines and six SRAM macros. The design is not
signed off.

![placed layout](runs/p1/placed.png)

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, placed, scan_en held low | WNS no worse than -47 ps at placement | -78 ps (window request y adder behind `win_req_ready`) | p1, commit of RTL 6ec005a |
| cells | about 50,000 | 46,164 after synthesis (ENGINES = 13) | p1 |
| utilization at floorplan | 53% | 53.1%, core 228.42 x 114.21 um | p1 |
| cycles per hop | at most 150 | 145.78 | bench workload |
| hop turnaround | at most 11 | 9 | bench workload |

## Status
Closed: specification documents, reference model and cases, RTL, self-checking bench (all runs pass, mutants pass
with 4 survivors), constraints, flow through placement (run p1).
Open: placed WNS misses the -47 ps aim; a second flow run after a power-grid edit stopped in global placement and
is not diagnosed; CI runs only the model tests and `signoff run --only lock,design,bench`, not yet the flow,
`--early` or the floorplan check; scan stitching, clock trees, routing and sign-off are not started.

## Tools
The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts, Yosys, Verilator and
Python 3 with pytest. Test command: `make ci`.
