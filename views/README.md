# Hand-off views

These files are generated, not edited. `make views` writes the LEF and Liberty with `scripts/write_views.tcl`
from the eco1 database (change 1 on the leakage-recovered database), and `make vt-mix-reports` writes the two
Vt-mix reports with `scripts/vt_mix.tcl`. `make signoff` writes them all again and has the sign-off hold each one
equal to the committed copy. The ones here come from run e1 (commit 5eb98fe):

| file | contents |
|---|---|
| `mistley_tme.lef` | abstract: outline, pins, obstructions on M1 to M7, M7 supply straps |
| `mistley_tme_slow.lib` | interface timing at SS, 0.63 V, 100 C |
| `mistley_tme_fast.lib` | interface timing at FF, 0.77 V, 0 C |
| `vt_mix_base.txt` | Vt mix and leakage of the base database, before recovery |
| `vt_mix_recovered.txt` | Vt mix and leakage of the recovered database, after recovery |

The LEF is the same as release 1.1's. The Liberty views differ from release 1.1's by the area of the new cells and
by the arcs that change 1 moves (run record e1). The integration notes, section Views, say what the Liberty views
contain and leave out, and section Change 1 what the change means for the top. The Vt mix of eco1 itself is in the
run record of run e1.
