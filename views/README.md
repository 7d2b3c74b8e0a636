# Hand-off views

These files are generated, not edited. `make views VIEWS_VARIANT=recovered` writes them with
`scripts/write_views.tcl` from the leakage-recovered database, and `make signoff` writes them again and has the
sign-off hold each one equal to the committed copy. The ones here come from run r7 (commit b76dbbe):

| file | view |
|---|---|
| `mistley_tme.lef` | abstract: outline, pins, obstructions on M1 to M7, M7 supply straps |
| `mistley_tme_slow.lib` | interface timing at SS, 0.63 V, 100 C |
| `mistley_tme_fast.lib` | interface timing at FF, 0.77 V, 0 C |

The integration notes, section Views, say what the Liberty views contain and leave out.
