Run r4: SRAM stacks apart
=========================

Run r4 is ``make final`` at 8 threads (42 minutes) from the floorplan, with a 48 nm gap between stacked SRAMs,
on the RTL of commit 2b38a7b. Detailed routing ended with no violation. A full ``signoff run`` on it ended
SIGNOFF FAIL on three checks:

::

    FAIL  electrical   fail slew/func/SS: 11 pins over; worst _49217_/A1 0.3316 ns (at most 0.32)
    FAIL  slack        fail hold/func/FF: -0.00772 ns (at least 0), scan_in[0] to
                       u_search.g_group[0].u_aligner.row_out[7]$_DFF_P_/SI; 1 of 13412 endpoints miss
    ERROR record       runs/signoff.csv has no row for mistley_tme

The RTL comparison, which had failed on the trial database of r3, passed here only because it compared the r4
netlist with the RTL as changed after r3.

Causes and fixes
----------------

RTL comparison. Synthesis removed register bits whose input is always the same constant (the two fraction bits
of each result vector in the result queue, the low bits of the CTU row counts and of the block origins) and
widened the SAD engines' difference arrays into merged words. The netlist was correct, since gatesim and equiv
both passed, but its register names then pointed at other RTL bits. The RTL now keeps those constant bits out of
registers and packs the difference array, and the comparison proves 6,274 of 6,276 registers of the unchanged r3
netlist against it.

Hold. The extracted clock tree is about 45 ps faster than the placement estimate with clock wires on M5 (clk mean
413 ps to 368 ps at SS), and not uniformly, so the 10 ps hold margin of the tree repair did not cover the scan
input path into a late register. The tree repair now holds 20 ps, and each scan input gets a second buffer.

Slew. Eleven pins were 3% over the 320 ps limit at SS on the extracted parasitics. Run r5, with the changes above,
has none, so no separate fix was made.

The clock report also failed one item on r4: ``u_field_sram1`` led its neighbours by 36.7 ps at SS, outside
60 +- 20 ps, because its branch sped up by 36 ps from the estimate to extraction while the registers around it
sped up by 53 ps. On r5 every SRAM lead is inside its band.
