Run p2: first placement at full size
====================================

Run p2 is synthesis through detailed placement of the first full RTL with ``ENGINES`` = 13, at 8 threads, timed at
SS with 5% OCV, the specification's uncertainty, ideal clocks and placement parasitics.

It placed 39,294 standard cells, 3,196 taps and the six SRAMs in a core of 224.10 x 112.05 um (2:1) at 53.46%
utilization at floorplan, with 6,191 scan registers and 9 clock gates. Global routing after placement had no
overflow. ``signoff --early`` ended SIGNOFF PARTIAL with every item that it ran passing, and the floorplan check
passed (and failed on a database with one north pin moved).

Setup missed the -47 ps aim: WNS -59 ps, TNS -262 ps, on ``win_req_data[24]`` to ``[29]``. The path ran from
``win_req_ready`` through the request y adder of the chain sequencer. Run p3 records the fix.

The reports of this run were not kept in the repository, only the layout picture (``placed.png``) and these
figures.
