# Hand-off views

These files are generated, not edited. `make views` writes the LEF and Liberty with `scripts/write_views.tcl` and
the scan chain order with `scripts/scan_chains.tcl` from the eco2 database (change 2 on the eco1 database), and
`make vt-mix-reports` writes the two Vt-mix reports with `scripts/vt_mix.tcl`. `make signoff` writes them all again
and has the sign-off hold each one equal to the committed copy. The ones here come from run e2 (commit 7952b76):

| file | contents |
|---|---|
| `mistley_tme.lef` | abstract: outline, pins, obstructions on M1 to M7, M7 supply straps |
| `mistley_tme_slow.lib` | interface timing at SS, 0.63 V, 100 C |
| `mistley_tme_fast.lib` | interface timing at FF, 0.77 V, 0 C |
| `mistley_tme_scan_chains.txt` | the eight scan chains from `scan_in` to `scan_out`, with each cell's clock and sense |
| `vt_mix_base.txt` | Vt mix and leakage of the base database, before recovery |
| `vt_mix_recovered.txt` | Vt mix and leakage of the recovered database, after recovery |

`eco1/` keeps the LEF and Liberty of the eco1 database (release 1.2), which the eco1 and recovered configurations
compare. The LEF is the same as release 1.1's and 1.2's. The Liberty views differ from eco1's by the `clk` to
`scan_out` arcs of the five changed chains and by tenths of a picosecond elsewhere (run record e2). The integration
notes, section Views, say what the Liberty views contain and leave out, and section Change 2 what the change means
for the top.

`g1250/` keeps the views of the 1.25 GHz grade's hand-off database `g1250_recovered` from run g4 (commit
10c49c2), written by `make g1250-views` and `make g1250-vt-mix-reports` with the same scripts: its own LEF (the
released pins and outline; the block-wide obstructions start 0.037 um from the south edge), Liberty at SS and FF,
scan chain order, and the Vt-mix reports before (`vt_mix_g1250.txt`) and after recovery
(`vt_mix_g1250_recovered.txt`).
