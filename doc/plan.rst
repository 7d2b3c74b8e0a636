======================
Mistley-TME block plan
======================

Mistley-TME is the telescopic motion-estimation engine of the broadcast HEVC encoder. It is one flat ASAP7 hard
macro, ``mistley_tme``, with two clock ports, six SRAM macros and 43,103 placed standard cells, closed at
1.0625 GHz and then leakage-recovered.

The chip has two instances, one for each tile column of a 2160p60 picture. For every 16x16 luma block of its tile,
an instance runs a chain of hops. Each hop is a full-pel SAD search of 13 by 9 candidates in one reference picture.
The first hop searches the adjacent picture around the zero vector, and every further hop searches the next
picture around the vector found so far, until the target distance (up to eight pictures away) is reached. When a
hop's best SAD exceeds the programmed threshold or its vector leaves the search range, the block takes its
co-located vector, scaled to the target distance by the HEVC temporal scaling rule, and one fallback hop refines
it. Every hop gives one 64-bit result. The results match the reference model bit for bit.

You will find the formats, rules and register map in the interface specification. This plan gives the structure,
the clocking and the floorplan, and derives the main sizes and margins.

Single level
============

The block is implemented as one level with no hardened partitions. About 43,000 cells and six SRAMs fit one flat
OpenROAD run of about two hours on eight threads, and a partition would add port budgets, abstracts and a share of
the IR budget with nothing gained in return. Flat timing across a hierarchy therefore does not apply to this block.

Sizing
======

The size parameter is ``ENGINES``, the number of SAD engines, and it is 13. One engine serves one horizontal offset
(dx from -6 to +6), so 13 engines cover a dy row of candidates in one pass. If the first synthesis runs over area,
you set ``ENGINES`` to 7. Each dy row is then read twice (dx from -6 to 0, then from 1 to 6). A hop takes 288
reads, the array starts one every 289 cycles, and the chip carries 2160p30 only. Any count from 8 to 12 still needs
two passes and gains nothing, and no count above 13 is accepted. With 7 engines the throughput goal stays in the
pending list as a miss.

Units
=====

Window fill and row aligner
   Writes the 24 rows of each returned window into its window buffer, and during a hop shifts each 32-pixel
   window row by the window's column offset (0 to 3) to the 28-pixel reference row.

SAD array
   13 engines. In every cycle each engine adds the absolute differences of one 16-pixel current row and pixels k
   to k+15 of the shared reference row (engine k), and ends each dy pass with an exact 16-bit SAD.

Best-candidate select
   Keeps the minimum of the 38-bit key {SAD, \|x\|+\|y\|, raster index} over the hop.

Chain sequencer
   Holds two blocks in flight (slots 0 and 1), starts hops, applies the threshold and range checks and forms the
   next window request.

Fallback scaler
   Computes each block's fallback center when the block is admitted, with a sequential shift-add multiplier and
   divider of about 40 cycles.

Loaders, result queue and registers
   The CTU loader, the field loader, the result queue with its formatter, the request port, the AXI4-Lite
   register slave and the picture control.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 8 38

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Contents
   * - CTU luma
     - ``fakeram_256x128``
     - 16.72 x 84
     - 2
     - Current and next CTU, 64x64 pixels, address 16 x block + row
   * - Reference windows
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - Four 32x24 windows, two in each macro at rows 0 and 32, one macro for each slot
   * - Co-located field
     - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - A ring of 512 entries, which holds one CTU row of a 1920-wide tile (480 entries)

The macros take 7,326 um2 in all. Each macro is single-ported and sits behind a wrapper (``mtme_sram_window``,
``mtme_sram_ctu``, ``mtme_sram_field``). The project supplies a behavioural model for each macro name, because the
kit ships only a black box for ``fakeram7_64x256`` and its other models OR their writes. The macros have typical
views only, so their paths carry a 10% derate and every SRAM figure in the project is an estimate.

A CTU SRAM is loaded again only when every admitted block of the CTU it holds has retired. The sequencer counts
retirements for each SRAM, because blocks of one CTU can retire out of order when their chains differ in length.
The field ring is read once for each block, at its admission, so the field stream runs up to 512 entries ahead
and never stalls the change from one CTU row to the next.

Hop pipeline
============

A hop is 144 consecutive reads. For each dy from -4 to +4 and each current row r from 0 to 15, the array reads
window row dy+4+r and CTU row r together, so the last read of a hop is window row 23. The table numbers each stage
by the ``clk`` edge that registers its result, with edge 0 the edge at which the window SRAM takes the address of
row 23.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Work
   * - 0
     - read
     - Last row address and enable at the window SRAM and the CTU SRAM
   * - 1
     - align
     - SRAM data (about 240 ps with the derate) and the 4:1 pixel shift by the column offset, into one copy of the
       reference row and one of the 128-bit current row for every three or four engines
   * - 2
     - difference
     - 16 absolute differences in every engine
   * - 3
     - compress
     - 16 to 2 carry-save tree
   * - 4
     - accumulate
     - Final add into the 16-bit SAD
   * - 5
     - select 1
     - 13 candidates and the running best to 4
   * - 6
     - select 2
     - 4 to 1, best of the hop
   * - 7
     - update
     - Vector add, range check, threshold compare and next center
   * - 8
     - request
     - Window corner and fields into the output register at ``win_req_data``

Turnaround
----------

The specification bounds the turnaround at 11 cycles, from the read of a hop's last window row to the block's next
request at the port. The window SRAM takes the last address at edge 0 and the request register loads at edge 8, so
the request reaches the port 8 cycles after the read. The interface specification, section Turnaround, counts from
the cycle in which the read address is presented, which ends at edge 0, to the first cycle with the request at the
port, which starts at edge 8. By that count the turnaround is 9 cycles, 2 below the bound, and ``TURNAROUND_MAX``
reads 9 after every picture in which a block has a second hop. The 13-way minimum, the vector add, the range check
and the request form a fixed loop in the chain, so no extra pipeline stage can hide them. Select is split over two
stages and update has a stage of its own for that reason.

A failed hop's fallback request leaves within the same turnaround, because a block's first hop does not start
before the block's fallback center is ready (section Flow of blocks).

Flow of blocks
==============

Blocks are admitted in order. A slot takes the next block when its previous block's last result has been queued,
and it requests the new block's first window at once. Slot s owns window SRAM s, so the array reads one SRAM while
the fill writes the other. The array starts the next hop of whichever slot has a complete window, alternates when
both have one, and skips a slot that holds no block. When the array is free, a hop's first window read is issued
in the fourth ``clk`` cycle after the edge at which the last row of its window is taken. A block's first hop also
waits for its fallback center, about 40 cycles after admission, or 80 when both slots admit together. A hop starts
only after it has reserved an entry in the result queue, so no stall reaches the middle of a hop and no result is
lost while ``hop_ready`` is low.

A picture drains (its last result leaves) before the next one starts, because the next picture's co-located field
usually comes from this picture's results.

Throughput
==========

With both slots busy, the array starts a hop every 145 cycles. A hop is 144 reads, and the next hop's first read
comes two cycles after the last read of the hop before.

Alternation hides the fetch as long as a slot's next window is complete by the time the other slot's hop ends. Let
L be the fetch latency, from the edge at which the request is taken to the edge at which the first row is taken.
After a slot's last read, its request is taken 9 cycles later (the turnaround, with ``win_req_ready`` high), its
last row is taken L + 23 cycles after that, and its next hop can read 4 cycles later, so the slot is ready
9 + L + 27 cycles after its last read. The array is free for it 147 cycles after that read, one hop of 145 cycles
by the other slot and the 2 cycles to the next read. That needs 9 + L + 27 <= 147, so L must stay at or below 111
cycles. The plan allows about 100, and the sustained workload of the testbench runs with 64.

The load of one instance at 2160p60 with about four hops a block works out as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Figure
   * - Tile of one instance (3840 x 2160 split in two)
     - 1920 x 2160 pixels
   * - Blocks a picture (120 x 135)
     - 16,200
   * - Blocks a second at 60 pictures/s
     - 972,000
   * - Hops a second at 4 hops a block
     - 3,888,000
   * - Array cycles a second at 145 cycles a hop
     - 563,760,000
   * - Clock cycles a second at 1.0625 GHz
     - 1,062,500,000
   * - Array busy
     - 53.1%

That is the specification's figure of about 55%. The array could sustain about 7.5 hops a block at 2160p60
(1,062,500,000 / 145 / 972,000), so a target distance of 8 with many failed chains runs close to the limit. With 7
engines (289 cycles a hop) the same load needs 105.8% of the cycles at 60 pictures/s and 52.9% at 30 pictures/s.

The testbench's sustained workload prints ``FIGURE cycles_per_hop`` (cycles between the first and the last result,
divided by the results between them) against the goal of 150, and ``FIGURE turnaround_cycles`` from
``TURNAROUND_MAX`` against the bound of 11.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 941 ps
     - Core clock, 1.0625 GHz
   * - ``axi_clk``
     - 1882 ps
     - The top's synchronous divide-by-two of ``clk``, rising edges aligned at the block's pins

The two clocks are related, so every crossing between them is a plain single-cycle path of 941 ps and needs no
synchronizer. Every signal that crosses is a level or a toggle, never a one-cycle pulse, because a ``clk`` pulse
can fall between two ``axi_clk`` edges and an ``axi_clk`` pulse lasts two ``clk`` cycles. The start command is a
toggle (the interface specification, section Picture start, gives its rules).

Clock uncertainty is 28 ps for setup and 8 ps for hold. The top keeps the skew between the two clock pins within
10 ps, and the constraints add that skew to every path between the two clocks, which gives 38 ps for setup and
18 ps for hold on those paths. The ``axi_clk`` tree is balanced to the insertion delay of the ``clk`` tree within
30 ps.

The SRAM clock pins hang on an early tap of the ``clk`` tree, about 60 ps ahead of the registers around them at
SS. That meets the 50 ps input hold of the SRAM views on all 952 SRAM inputs without a buffer chain on each. The
head start shrinks to about 35 ps at FF, which still meets hold by about 15 ps, and the read paths keep their setup
room.

Each SRAM's branch starts with a BUFx16f at its tap, so that a long branch wire depends little on the wire
estimate, and ends with a BUFx4 beside the clock pin, with BUFx2 delay buffers between them to trim the lead. On
the tree's estimate the lead is held to 60 to 76 ps at SS and to at most 50 ps at FF. The registers around the
field SRAMs come late at FF, so their FF lead is up to 0.86 of their SS lead; where the two bounds leave no room,
the FF bound wins, since hold at the SRAM inputs binds at FF. Timing repair after the tree keeps 37 ps of hold on
the SRAM inputs and 15 ps of setup everywhere, because the fitted clock-wire estimate leaves no pessimism for
extraction to give back.

Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both are active low and synchronous
to their own clock, so each is registered at its pin in one flop (``mtme_reset_register``) and needs no
synchronizer. Every ready output of a domain is the AND of its register and the registered reset, so no port
completes a transfer while the logic behind it is in reset. A core reset alone stops the engine and ends the
picture, while AXI reads still answer. An AXI reset alone clears the AXI registers and leaves the picture in
progress alone. The interface specification, section Resets, gives the exact edges.

Budgets
=======

Stage budget
------------

A register-to-register stage has about 730 ps of logic at SS (0.63 V, 100 C):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 941
   * - Setup uncertainty
     - -28
   * - OCV, 5% of the remaining 913 ps
     - -46
   * - Scan flop clock to Q (``SDFHx1``, RVT, SS, light load)
     - -95
   * - Scan flop setup
     - -40
   * - Logic and wire
     - about 730

Hold is checked at FF with 8 ps of uncertainty, or 18 ps between the two clocks.

Port budgets
------------

Every port has a register at the pin, so the inside of each budget holds one register and its wire.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Ports
     - Clock
     - Outside
     - Inside
   * - Window, CTU and field data, valid and ready
     - ``clk``
     - 376 ps
     - 941 - 376 - 28 = 537 ps, about 500 ps after the capture setup
   * - ``win_req_ready`` into the request register's enable
     - ``clk``
     - 376 ps
     - about 500 ps for the enable fanout of 49 registers
   * - Hop results (``hop_data``, ``hop_valid``)
     - ``clk``
     - 470 ps
     - 941 - 470 - 28 = 443 ps, about 350 ps from clock to Q to the pin
   * - ``hop_ready`` into the result register's enable
     - ``clk``
     - 470 ps
     - about 400 ps for the enable fanout of 65 registers
   * - AXI4-Lite
     - ``axi_clk``
     - 847 ps
     - 1882 - 847 - 28 = 1007 ps

The output ready pins are the tight paths. A registered ready would duplicate or drop a beat, so each ready input
drives its output register's load enable directly, and the enable tree is placed right under the pins.

Other budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Budget
     - Figure
   * - Cells
     - 38,962 after synthesis and 43,103 placed with 13 engines (run r5), against the specification's about 50,000
   * - Static IR drop
     - 3% of the supply on each rail
   * - Vt mix after recovery
     - SLVT at most 32% and RVT at least 35% of the standard cells
   * - Scan shift
     - 10 ns on eight chains

Floorplan
=========

Core size
---------

The core is sized from the synthesized netlist at 53% utilization, counting standard cells and macros over the
core, in a 2:1 rectangle with the long edge north. Plain registers are counted at the size of their scan twins,
because they are swapped for them in the floorplan stage. At ``ENGINES`` = 13 synthesis gives 38,962 standard
cells of 6,017 um2 counted that way, and the SRAMs take 7,326 um2, so the core needs 13,343 / 0.53 = 25,176 um2.
On the row and site grid that is a core of 224.64 x 112.32 um (52.9%; 53.26% once the taps are in) inside a die of
226.80 x 114.48 um (25,964 um2).

The outline was fixed at RTL freeze (commit b5ff5aa) and does not follow later syntheses. Placement, the tree and
repair bring the block to 43,103 standard cells of 6,475 um2 (run r5), 55.1% of the core with the macros.

Pins
----

The fetch and mode-decision cluster abuts the north edge with no channel, so all five wide interfaces sit on the
north edge. From west to east they are the window rows, the window request, the CTU pixels, the vector field and
the hop results, each bus with its LSB to the west. That is 570 pins on about 224 um. The AXI slave, both clocks,
both resets and the scan ports sit on the west edge on M4 and M6, 127 pins in all. The integration notes, section
Pins, give the order within each interface.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - Interface
     - Bits
     - Pins
     - Edge
     - Clock
   * - Window rows (in)
     - 256
     - 258
     - north
     - ``clk``
   * - Window request (out)
     - 48
     - 50
     - north
     - ``clk``
   * - CTU pixels (in)
     - 128
     - 130
     - north
     - ``clk``
   * - Vector field (in)
     - 64
     - 66
     - north
     - ``clk``
   * - Hop results (out)
     - 64
     - 66
     - north
     - ``clk``
   * - AXI4-Lite slave
     - 32
     - 106
     - west
     - ``axi_clk``
   * - Clocks and resets
     -
     - 4
     - west
     -
   * - Scan
     - 8 chains
     - 17
     - west
     - both

Macro placement
---------------

The floorplan follows the data flow. Window rows enter at the north-west, become reference rows in the west, meet
the current rows in the array and leave as requests and results along the north.

::

     north: [ window rows 256 | request 48 | CTU 128 | field 64 | results 64 ]
   +--------------------------------------------------------------------------------+
   |       port registers (no macros)                                               |
   |    | fill and align | select, update, request | CTU and field loaders | results|
   |AXI |WIN1 >          |                         |  <CTU0 CTU1>  channel  <FLD1   |
   |regs|      broadcast |  SAD array, 13 engines  |                               |
   |    |WIN0 > copies   |        scaler           |                        <FLD0   |
   +--------------------------------------------------------------------------------+
     west: clk, axi_clk, resets, AXI, scan (M4 and M6)

Every macro has its pins on its west side. The two window SRAMs stand stacked in a column about 14 um east of the
west edge, mirrored (``MY``) so that their pins face east into the fill and align region under the window-row
pins. The column between them and the west edge holds the escape of the west pins, the AXI registers and the tap
cells. The CTU SRAMs stand side by side in the east band, CTU0 unmirrored with its pins facing the array and CTU1
mirrored with its pins facing the channel to its east. The two field SRAMs stand stacked against the east edge,
unmirrored, with their pins facing the same channel, where the CTU and field loaders sit. The array fills the
space between the two bands, so the reference row enters from the west and the current row from the east. The
select, update and request logic sits in the north middle under the request pins, and the result formatter sits
in the north-east corner under the result pins.

A strip below the north edge is kept free of macros for the port registers and skid buffers, because 570 pins and
the SRAM data compete for the same routing there. The window stack is 93.6 um tall, so at most about 18 um of the
112 um height is left for the strip and the macro halos.

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry the top's grid. The block's grid has the M1 and M2 rails, M5 and M6
straps over the whole core and over the macros (whose supply pins are on M4), and M7 straps that are the block's
supply pins (``VDD`` and ``VSS``). For the IR analysis the block is fed at the crossings of its M7 straps with the
top's M8 straps, at a pitch of 12.96 um for each rail. That pitch is a requirement on the top (the integration
notes, section Power). The static IR drop must stay within 3% of the supply on each rail. The standard cells take
their power from the activity of the sustained workload, and the SRAMs count 5 mW for each ``fakeram7_64x256`` and
``fakeram_256x128`` and 3 mW for each ``fakeram_256x64``, 26 mW in all.

Sign-off's IR check is the one that the 3% limit applies to. It solves each rail at TT (0.7 V), with the standard
cells at the activity of the sustained workload and the SRAMs at the figures above, and feeds it at the 189 crossings
of each rail's M7 straps with the top's M8 straps. ``make ir-margin`` solves the same grid from the same feed points
at SS (0.63 V), with the tool's default activity and the SRAMs at their Liberty power, and gives each rail's worst
drop in mV and in % of 0.7 V as a margin figure. That figure reads several times sign-off's, because the default
activity gives the standard cells three to four times their power in the workload, and the worst drop sits on the M1
rails under the SAD engines' adders, which carry standard-cell current only. The final stage's stock analysis, now
turned off, made the same SS assumptions but fed each rail along the whole length of its M7 pins and gave the drop in
% of 0.63 V. Its figure read high for the activity, the corner and that smaller base, not for the feed, since the
pins feed the grid more strongly than the 189 points and read about 3 mV lower.

Scan
====

Every register is a scan register with a synchronous reset, and every clock gate (the kit's ICG behind
``mtme_clock_gate``) has its test enable on ``scan_en``. Clock gates sit on each engine group, the select unit, the
scaler and the loaders. Eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by location after
placement and balanced within 5% of their mean length. A chain that crosses from one clock domain to the other
does so through a lockup latch. In the shift mode both clock ports carry the same 10 ns scan clock (100 MHz), which
the top provides by bypassing its divider, and ``scan_en`` is held high. The RTL ties ``scan_out`` to 0 until the
chains are inserted.

In functional mode each ``scan_out`` shows the last register of its chain, so every chain must end on a register
with a reset. The released stitch does not keep this rule, and change 2 fixes the hand-off database by ECO (section
Change 2: known scan outputs after reset). A later re-implementation of the base must build the rule into the
stitch itself.

Vt plan
=======

Synthesis maps to RVT as the primary flavour, registers and clock buffers included, and repair may use LVT and
SLVT. After closure, a recovery stage on the routed database (``make recover``) swaps each cell to the
highest-Vt flavour that its timing allows, among SLVT, LVT, RVT and the kit's SRAM flavour. The four flavours have
the same footprints and pins (the script checks all 212 masters on every run), so a swap needs no placement or
routing change, only a new GDS. The specification's mix binds the result: SLVT at most 32% and RVT at least 35%
of the standard cells. Moving cells from RVT to the SRAM flavour lowers the RVT share, so the RVT floor is the limit
that stops recovery on this block.

Swaps are ranked by leakage saved at TT per ps of delay added at SS, and applied in batches with an incremental
check of setup at SS, hold at FF, slew and load on the extracted parasitics. A batch that breaks a limit is undone
in part or in whole. Clock-tree cells and registers are kept as built. The port budgets count from the registers'
clock arrivals, and the lighter clock pins of SRAM-flavour registers moved that reference in a trial, which cost
2 ps of setup at sign-off that the script did not see.

Setup guard band
----------------

The script times setup in one session with both corners loaded, where sign-off times each corner alone. Their
register-to-register slacks agreed within 0.7 ps on run r5, but port paths differ by a constant offset, because the
register nearest the mean arrival that the port budgets count from can differ between the two sessions. The guard
band is therefore 4 ps, twice the largest shortfall seen, plus that offset as the script measures it on each run.
Where the base has less slack than the guard band, recovery keeps at least the base's own setup slack. Hold gets
1 ps, since swaps slow only data paths and cannot make hold worse.

Verification
============

Mutants that no test can catch
------------------------------

Three mutants of the sign-off draw change registers whose values never reach a port, so every testbench run
passes on them. Each was simulated on the eleven testbench runs and on four runs aimed at its line, with every
output port compared in every cycle, and the port traces were equal in all of them. The runs that reach each
changed line are listed with it.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Mutant
     - Change
     - Differs inside the design when
     - Reached by
   * - 5
     - The scaler's ``done`` is not cleared by the core reset, so it follows ``state == CENTER`` in reset too
     - A core reset edge finds the scaler in ``CENTER``
     - ``core_reset`` (one-cycle core resets while the first blocks are admitted)
   * - 98
     - ``start_row`` copies ``START_ROW`` in every cycle out of reset, not only at an accepted start
     - ``START_ROW`` is written after a start
     - ``core_reset`` (``START_ROW`` rewritten in the write after the start), ``random``, ``fallback``
   * - 110
     - ``accumulator_y`` is loaded with 127 x 2^16 in every scaler state except ``CLIP`` and ``MULTIPLY``, and holds
       in ``CLIP``
     - Every scaled fallback center
     - ``fallback``, ``workload``

The scaler's ``done`` (mutant 5) differs only when a core reset edge finds the scaler in ``CENTER``. The design
then clears ``done``, and the mutant raises it for one cycle. After a longer reset that cycle lies inside the
reset, where the chain sequencer ignores ``done``, and only ``fallback_x`` and ``fallback_y`` of slot 0, which
have no reset, load the scaler's center. After a one-cycle reset the sequencer has already left reset and also
sets ``fallback_valid`` of slot 0, because ``scaler_slot`` resets to 0. No block is admitted until a picture
starts, at least four cycles later, and the first block after a reset always goes to slot 0 because both slots
are free. That admission clears ``fallback_valid`` of slot 0. A hop of a slot starts only when its
``fallback_valid`` is set, and after an admission only the scaler's ``done`` for that block sets it, in the same
cycle as it loads ``fallback_x`` and ``fallback_y``. The stale values are therefore replaced before any hop can
read them.

The copy of ``START_ROW`` (mutant 98) is read only in the two cycles after an accepted start, through
``picture_blocks`` in the cycle of ``picture_start`` and through ``load_row`` and ``admit_row`` in the cycle of
``picture_begin``. A start event is raised only in the first ``clk`` cycle after the ``axi_clk`` edge at which
the start toggle changed, because the core's copy of the toggle follows it in every cycle. Let that edge be
edge k. ``START_ROW`` belongs to the ``axi_clk`` domain, so a write or an AXI reset can change it only at an
``axi_clk`` edge, which is every second ``clk`` edge. The design copies ``START_ROW`` at edge k + 1, and the
mutant copies it again at edge k + 2. Both copies take the value held since edge k, so both designs read the same
``start_row`` in both cycles. Until the next accepted start nothing reads it, and both copy again at that start.
The mutant rests on the clock ratio, which no formal check of a single clock knows.

The scaler accumulator (mutant 110) is read only in ``MULTIPLY``, through ``partial_y``, and in ``ROUND``,
through ``rounded_y``. ``CLIP`` is entered only from ``SCALE`` and lasts one cycle, and ``MULTIPLY`` is entered
only from ``CLIP``. The design loads 127 x 2^16 at the ``CLIP`` edge. The mutant loads the same value at the last
``SCALE`` edge and holds it through ``CLIP``, so both start ``MULTIPLY`` from the same value and compute the same
16 steps and the same ``ROUND`` result. The extra loads in the other states are overwritten before the next read.
A reset only returns the state to ``IDLE``, from which ``MULTIPLY`` can be reached only through ``SCALE`` and
``CLIP``.

Short resets
------------

The ``core_reset`` run also applies four one-cycle core resets, 0 to 3 cycles after the first window request of a
picture. With the current pipeline the reset one cycle after the request lands while the scaler is in ``CENTER``
for the second block, which is the case of mutant 5. After each reset the testbench checks that the engine takes
no traffic and that no picture starts. The last picture of the run is then checked against the reference model,
with ``START_ROW`` rewritten in the write that follows its start. The testbench's fetch unit drops a request taken
at the edge after the reset pin is sampled low, as the interface specification requires of the sink. A one-cycle
AXI reset is not applied by any run.

Change 1: STATUS.start_ignored
==============================

A start event that arrives while a picture is in progress is ignored and leaves no trace. Software that writes
``CONTROL.start`` before ``STATUS.busy`` has fallen therefore loses that picture and cannot tell a lost start from a
slow one. Change 1 adds ``STATUS[3]``, ``start_ignored``, a core-domain level that an ignored start event sets and
that the next start event that is not ignored clears, whether it is accepted or rejected. A core reset clears it,
and an AXI reset alone leaves it. The interface specification, sections Picture start and Resets, gives every case.
No hop result, port or other register changes. Some port timing moves, within the port budgets, because a
read-address path runs through the new cells (run record e1).

In the RTL the start event is the difference between the start toggle and the core's copy of it, while both
domains are out of reset and outside the first ``clk`` cycle after a core reset. At each start event the new
register takes ``picture_active``. A start event in the cycle in which ``STATUS.busy`` falls therefore sees the
picture still in progress and is ignored, as it was before the change.

ECO on the released database
----------------------------

Release 1.1 hands off the leakage-recovered database, and the change is made on that database itself. Every cell
of it keeps its place and flavour, and every wire outside the change is held. The database has no spare cells.
Spare cells inserted after global placement would move their neighbours and make the tree, routing, repair and
recovery run again, which gives a new base that was never released. Spare cells are left to a later
re-implementation of the base, and a metal-only change can only follow that.

The databases form the chain base, recovered, eco1, and eco1 becomes the hand-off. The flow variant is ``eco1``.
``make eco1`` runs the ECO script ``eco/eco1.tcl`` on the recovered database with its parasitics, and the eco1
database, its GDS and its views are written from the result.

RTL revisions
-------------

The released RTL and testbench stay as they are, so that ``make`` still rebuilds the base and recovered databases
exactly. The change is kept in two patches, ``eco/rtl.patch`` for the RTL and ``eco/tb.patch`` for the testbench,
which ``make eco1-sources`` applies to copies in ``build/eco1``. That copy is the ECO revision, and the eco1
sign-off configuration's design file lists it. Three modules change. ``mtme_picture_control`` holds the new
register on ``clk``, ``mtme_axi_regs`` returns it in the ``STATUS`` read, and the top ``mistley_tme`` carries one
wire between them. Each revision's testbench checks that revision against its own specification. The released
testbench has 11 runs, and the ECO revision's has 12.

Patch
-----

Synthesis renames gates and nets, so a comparison of two synthesized netlists matches only at registers and ports.
The patch for ``s_axi_rdata[3]`` would then be its whole nine-way address selection. The base netlist may also
hold no start-event net, because synthesis can fold it into the accepted-start logic. The patch is therefore a
small gate netlist written by hand, ``eco/eco1_patch.v``, on named nets of the routed database, such as the start
toggle and its core copy, the picture-active register, the registered resets and the read-address decode.

The kit has no MUX2, so the register's select is an AO22 with an inverter, and the read path adds a NOR2 and an
AO21 in front of the ``s_axi_rdata[3]`` register. The cells are the sizes that the flow may use (no ``xp`` size)
in the SRAM flavour, the highest Vt, since every new path has hundreds of picoseconds to spare. The patch takes the
register's output from the scan flop's QN, the flop's only output. Before it changes anything, the ECO script
checks that every tapped net exists in the routed database and reads each tapped net's setup slack. It stops with
an error if a net is missing, or if a net with less than 60 ps of slack has a load other than a buffer. The two
reset nets that the start event needs have 19.6 and 39.5 ps, so each is loaded through a BUFx2 of its own.

New register
------------

``start_ignored`` is one scan register of the kit's scan flop, with its synchronous reset in its D logic. Its
clock pin joins a ``clk`` leaf net of the built tree, chosen first by the clock net that drives it and then by
distance. Distance alone is not enough. The registers nearest the tapped nets sit in the AXI column, and a register
on ``axi_clk`` never samples the start event, which is high for one ``clk`` cycle and ends at a ``clk`` edge with
no ``axi_clk`` edge.

The register is stitched into the nearest scan chain between two neighbouring ``clk`` registers. That chain grows
by one register and needs no lockup latch, and the chains stay within 5% of their mean length.

Placement, routing and repair
-----------------------------

No existing cell moves. Each new cell is first put where its nets pull it, then takes the nearest run of free
sites, where only fill cells stand, in a row near that place. The fill cells under it are removed, and single-site
fill closes the rest of their span.

Only the changed nets are routed, on M2 to M4, so that M5 to M7 and their vias stay as released. The incremental
global route gives guides to the nets that the change touched, and their old wires are removed. Every other net is
then held as fixed shapes for the detailed router: it becomes a special net for the route, with a copy of its wire
as special wiring, and its own wire is detached and attached again afterwards. The router reads the released wires
as its own otherwise, finds markers in them and reroutes them. The stored pin access is cleared first, because
recovery swapped the masters of many cells and the router fails on a store that mixes the flow's access with cells
that have none.

Setup at SS and hold at FF of the new paths are measured on extracted parasitics after the route, with 15 ps and
10 ps of margin. A miss would be repaired in the patch itself, with new cells only, so no existing cell is resized,
moved or swapped to another flavour. The register's output to the AXI read selection crosses from ``clk`` to
``axi_clk`` and is timed as one ``clk`` cycle, like every other crossing (section Clocks).

Sign-off
--------

eco1 is signed off with its own configuration, ``signoff/mistley_tme_eco1.toml``, which includes the locked limits
of the specification, the same as the base's. Its ``[frozen]`` table starts at the recovered database that
``make`` rebuilds from the released RTL and scripts. It keeps the ports, pins, pin order, outline, placement (no
existing cell moved or removed), the clock tree with the new register listed as its exception, and the held metal
layers. Equivalence compares eco1 with the synthesized ECO revision, and the RTL check with the ECO revision's
Verilog. Setup at SS, hold at FF, slew, capacitance, IR drop, DRC, LVS and the Vt mix are checked as for the
recovered database. The run record of run e1 gives the cells that the ECO added, their area, the nets that it
rerouted, the slack of the new paths and the Vt mix of eco1.

Tests
-----

The ECO revision's testbench adds the run ``start_ignored`` (``+test=start_ignored +seed=11``). It checks that a
start during a picture sets the bit and that the bit stays set through the end of the picture, that an accepted
start and a rejected start each clear it, that a core reset alone clears it in mid-traffic and an AXI reset alone
leaves it, that a read in the first cycle after each reset returns the stated value, and that a start event in the
cycle in which ``STATUS.busy`` falls is ignored and sets the bit.

The eco1 netlist must pass the gate-level testbench, the scan shift simulation with the lengthened chain and the
four-state reset simulation. The four-state simulation of a routed netlist reads ``scan_out[2:0]`` unknown with
``scan_en`` low, on every database since release 1.1, because three chains end on datapath registers that have no
reset. That miss stays listed as open for the released databases, and change 2 removes it. Each time that
``make eco1`` runs, the ECO script first runs on ``tests/eco1_bad_patch.v``, a patch that names a net missing from
the database, and must stop with an error before it changes anything.

Change 2: known scan outputs after reset
========================================

In functional mode a scan output shows the last register of its chain. The released stitch runs each chain east
through the south half of its strip and back west, so chains 0 to 2 end on SAD-engine datapath registers, which
have no reset. The four-state reset simulation of the routed netlists (base, recovered and eco1) therefore reads
``scan_out[2:0]`` unknown with ``scan_en`` low after reset. Chains 6 and 7 end on row-port skid registers, which
have no reset either. Their outputs read known in that simulation only because the testbench holds the row-port
inputs at known values during reset, and the top cannot promise that. Change 2 applies the rule of section Scan to
all eight chains, which changes five of them (0, 1, 2, 6 and 7).

After a reset of both domains, with ``scan_en`` low, every ``scan_out`` bit reads a known value. Its value in
functional mode is otherwise unspecified (the interface specification, section Ports). Shift mode still has eight
chains at 100 MHz and one lockup latch, in chain 7. No port, register function, hop result or port budget changes.

Metal-only ECO on eco1
----------------------

The change moves registers within the scan order and adds no cell, so it is made as a metal-only ECO on the eco1
database. Every cell, fill included, keeps its master and its place, and only the wires of the reconnected nets
change. The databases form the chain base, recovered, eco1, eco2, and eco2 becomes the hand-off. The RTL is the
change 1 revision, unchanged, and the released stitch stays as it is, so that ``make`` still rebuilds the earlier
databases exactly. ``make eco2`` runs ``eco/eco2.tcl`` on the eco1 database and its parasitics, as flow variant
``eco2``.

For each changed chain, one ``clk`` register with a reset is taken out of its place and put at the chain's end.
Its two former neighbours are joined, so the net into its SI now feeds its former successor. The net that fed the
chain's ``scan_out`` port buffer now feeds its SI, and its QN drives the port buffer. That is three nets for each
chain and fifteen in all. Where the old end reaches the port through repeaters (``wire9303`` and ``wire9304`` for
chain 0, ``wire9301`` and ``wire9302`` for chain 1, ``wire6440`` and ``wire6441`` for chain 2), the repeaters stay
and carry the old end to the moved register's SI, so the QN net of the old last register does not change.

Chains 0 to 2 hold datapath registers alone, so their moved registers cannot come from their own chains. All five
come from chain 3, from the picture-control counters west of the window SRAM column (about x = 6 to 12 um and
y = 61 to 67 um). Each is a ``clk`` register on an ungated leaf whose synchronous reset from the core reset
register takes priority over its enable (synthesis cell type ``$_SDFFE_PP0P_``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Chain
     - Old last register
     - Moved register
   * - 0
     - ``u_search.g_group[0].current_row[48]``
     - ``u_picture_control.fallback_count[30]``
   * - 1
     - ``u_search.g_group[3].g_engine[1].u_engine.difference[0]``
     - ``u_picture_control.fallback_count[27]``
   * - 2
     - ``u_search.g_group[3].g_engine[2].u_engine.difference[48]``
     - ``u_picture_control.hop_count[29]``
   * - 6
     - ``u_row_port.skid_data[13]``
     - ``u_picture_control.hop_count[25]``
   * - 7
     - ``u_row_port.skid_data[68]``
     - ``u_picture_control.block_count[31]``

Chains 0 to 7 hold 780, 779, 779, 773, 779, 778, 779 and 779 registers after the change (779, 778, 778, 778, 779,
778, 778 and 778 before), a spread of 0.9% against the limit of 5%. Every scan register passes its QN on, so a
chain that gains or loses one register changes its end-to-end sense. The sense at ``scan_out`` of chains 0, 1, 2,
3, 6 and 7 is therefore the opposite of eco1's. Only a register taken from its own chain would keep the length
and the sense, but chains 0 to 2 have none to give, and the script takes no register from a changed chain. The
chain order view (``views/mistley_tme_scan_chains.txt``, written by ``scripts/scan_chains.tcl``) gives every
chain's sense at ``scan_out`` and every register's sense from ``scan_in``.

Choice of register
------------------

A metal-only change cannot add a buffer, so the moved register's QN net must carry the branch to the port buffer
on top of its functional load. The script judges each candidate on these figures, in this order:

#. functional setup at SS on its QN net with the branch added as a lumped load, at least 60 ps, and no new slew or
   capacitance violation
#. shift hold at FF (10 ps margin) and setup at SS (15 ps margin) of the three new scan paths, which are the
   joined neighbours, the old end into the moved register, and the moved register to ``scan_out``
#. hold at FF on the functional fan-out of the old last register
#. distance

It never takes a lockup latch, a reset pin register, the first or last register of a chain, a register of a
changed chain, a register beside one already taken, or a register behind a clock gate. Candidates west of the
window SRAM column come first, nearest first, and up to six are judged and printed with their figures for each
chain. A register given by hand (a file named by ``ECO_PICK``) is checked in the same way before anything changes.
If a chosen register misses its margins after the route, ``make eco2`` runs the script again without it, up to
four tries.

Routing
-------

Only the fifteen nets are routed, and every other wire is held as fixed shapes, as in change 1. The scan ports sit
on the west edge at about y = 2 to 16 um, and the window SRAM column (x = 15 to 48 um, y = 1 to 95 um) blocks M1 to
M4 in its LEF. The old ends of chains 0 and 1 lie east of the column (``wire9303`` at about (50.7, 1.5) um and
``wire9301`` at (50.7, 1.2) um), so their nets must cross it, and the incremental global route is allowed M2 to M7.
Chain 0's end net crossed on M5 and M6 already, and chain 1's ran on M2 along the column's south edge. Both now
cross on M6 along the column's south edge and climb the corridor west of it on M5. The global router also put the
QN branch of chain 6's moved register on M5 (62 um), in the corridor west of the column. No net detours around the
column's north end, which would add about 200 um. Wires and vias change on M2 to M6 and V1 to V5, and the V1 vias
add landing pads on M1, while V6 and M7 are held. The detailed router reports 0 violations.

On extracted parasitics the script gives the block 10.5 ps of setup at SS and 12.4 ps of hold at FF (run e2),
against 10.7 and 12.4 ps on eco1. The hold of the old last registers' functional fan-out is unchanged. The
estimates of the choice put the moved registers' functional setup at 139 to 162 ps, below the routed figures,
because they lump the whole branch at the register.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Path of the moved registers (run e2)
     - Slack
   * - Functional setup at SS
     - 149 to 210 ps
   * - Hold at FF of the joined neighbours
     - 27.2 to 34.6 ps
   * - Hold at FF from the old end into the moved register
     - 46.5 to 72.1 ps
   * - Hold at FF from the moved register to ``scan_out``
     - 92.2 to 113.7 ps

Sign-off
--------

eco2 is signed off with ``signoff/mistley_tme_eco2.toml``, which includes the locked limits of the specification
(``signoff/mistley_tme_eco2.limits.toml``, the same as the base's). Its design file is ``eco/design.json``, the
change 1 revision, and its synthesized netlist is eco1's synthesis. ``[frozen]`` starts at the eco1 database and
keeps the ports, pins, pin order, outline, placement, base layers and clock tree, with V6 and M7 as held layers. It
does not keep ``logic``, because sign-off's logic comparison reads every rewired scan input as a changed input of
its cell. M1 is not held either, because the new V1 vias of the rerouted nets carry M1 landing pads at the pins.
Equivalence compares eco2 with the synthesized change 1 revision with ``scan_en`` held low, as the common settings
declare for the inserted scan ports.

``make views`` writes every view of eco2, the chain order among them. The LEF, both Liberty views and the chain
order are committed under ``views/`` and compared by the rebuilt check, and eco1's views move to ``views/eco1/``.
The ``clk`` to ``scan_out`` arcs of the changed chains now start at the moved registers, so the Liberty views
change, and ``scripts/check_views.py`` holds them to the port budgets. ``make signoff`` builds and signs off four
configurations (base, recovered, eco1 and eco2).

Tests
-----

The four-state reset simulation of the eco2 netlist must pass with no unknown output. ``make signoff`` fails on a
four-state miss on eco2 whatever ``signoff/pending`` holds, and the pending row ``four-state-netlist`` names only
base, recovered and eco1, the released databases that keep the miss. The scan shift simulation passes through all
eight chains in the new order and traces each chain's length and sense from the netlist. The gate-level testbench
runs on the eco2 netlist in sign-off.

Before the real run, ``make eco2`` gives the script the six wrong picks of ``tests/eco2_bad_pick.txt`` (a lockup
latch, chain 3's last register, a gated datapath register, a chain that needs no change, a missing name and an
``axi_clk`` register), and the script must refuse them with "nothing was changed".

Speed grade: 1.25 GHz
=====================

A faster grade of the encoder chip takes a second build of the macro, closed at 1.25 GHz (800 ps at SS). It has
the function of the eco2 database, which is the change 1 revision with ``STATUS[3]``, and it is synthesized,
placed and routed anew in the released outline with the released pins and pin order. The chip's floorplan can
therefore take either macro. The released line (base, recovered, eco1, eco2) stays as it is and still rebuilds
exactly.

The grade has two flow variants. ``g1250`` is the closed database before leakage recovery, and
``g1250_recovered`` is the recovered database, which is the grade's hand-off. The grade's constraints are
``constraints/func_1250.sdc`` and ``constraints/shift_1250.sdc``, and its flow settings are
``flow/config_1250.mk``, which takes every released setting and changes only those that the grade needs.
``make g1250`` builds the closed database. The grade is signed off with ``signoff/mistley_tme_1250.toml``, which
includes the locked limits in ``signoff/mistley_tme_1250.limits.toml``. The configuration judges
``g1250_recovered``, and ``g1250`` with ``-D variant=g1250``.

At 1.25 GHz the load of section Throughput (563,760,000 array cycles a second) takes 45.1% of the cycles, against
53.1% at 1.0625 GHz. At the released load the faster chip can run about 4.7 hops a block, so it can spend the
headroom on deeper chains.

The figures that this section calls expected are estimates of the plan, not results. The run records give the
measured figures.

Targets
-------

The specification's targets hold at the grade. The clock is 800 ps, and every budget that is a share of a period
keeps its share. The clock uncertainty belongs to the top's clock and does not scale with the period.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Target
     - 1.0625 GHz
     - 1.25 GHz grade
     - Derivation
   * - ``clk`` at SS (0.63 V, 100 C, 5% OCV)
     - 941 ps
     - 800 ps
     - 1 / 1.25 GHz
   * - ``axi_clk``
     - 1882 ps
     - 1600 ps
     - The top's divide-by-two of ``clk``
   * - Uncertainty, setup and hold
     - 28 ps, 8 ps
     - 28 ps, 8 ps
     - The top's clock, unchanged
   * - Uncertainty between ``clk`` and ``axi_clk``, setup and hold
     - 38 ps, 18 ps
     - 38 ps, 18 ps
     - 10 ps of pin skew added (section Clocks)
   * - Window, CTU and field ports
     - 376 ps
     - 320 ps
     - 40% of ``clk``
   * - Hop results
     - 470 ps
     - 400 ps
     - 50% of ``clk``
   * - AXI4-Lite
     - 847 ps
     - 720 ps
     - 45% of ``axi_clk``
   * - ``rst_n``, ``scan_in``, ``scan_out``
     - 470 ps
     - 400 ps
     - 50% of ``clk``
   * - ``axi_rst_n``
     - 941 ps
     - 800 ps
     - 50% of ``axi_clk``
   * - ``scan_en``
     - 94 ps
     - 80 ps
     - 10% of ``clk``
   * - Scan shift
     - 10 ns
     - 10 ns
     - The top's scan clock, unchanged
   * - Hold at FF
     - met
     - met
     - Does not depend on the period
   * - Cycles per hop, turnaround
     - at most 150, at most 11
     - at most 150, at most 11
     - Counted in cycles, unchanged
   * - Vt mix after recovery
     - SLVT at most 32%, RVT at least 35%
     - the same
     - The card's leakage budget, unchanged
   * - Static IR drop
     - 3% of the supply on each rail
     - the same
     -
   * - SRAM power for the IR analysis (``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram_256x64``)
     - 5, 5, 3 mW
     - 5.9, 5.9, 3.6 mW
     - Scaled by 1.25 / 1.0625 (5.88 and 3.53 mW) and rounded up, 30.8 mW in all
   * - Die, pins, pin order
     - 226.80 x 114.48 um
     - the same
     - A drop-in for the chip's floorplan

Hold at FF does not depend on the period, so the figures that hold binds stay as they are. The SRAM clock lead
stays in its band of 60 +- 20 ps at SS, the ``axi_clk`` tree within 30 ps of the ``clk`` tree, and the clock pin
slew at most 60 ps at TT.

Stage budget at the grade
-------------------------

A register-to-register stage has about 600 ps of logic at SS, against about 730 ps at 941 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 941 ps (ps)
     - 800 ps (ps)
   * - Period
     - 941
     - 800
   * - Setup uncertainty
     - -28
     - -28
   * - OCV, 5% of the rest
     - -46
     - -39
   * - Scan flop clock to Q (``SDFHx1``, RVT, SS, light load)
     - -95
     - -95
   * - Scan flop setup
     - -40
     - -40
   * - Logic and wire
     - about 730
     - about 600

A critical stage must therefore be about 18% faster than at 941 ps. Most of the gain comes from LVT and SLVT cells
on the critical stages and from LVT or SLVT scan flops at their ends (section Vt at the grade). A crossing between
``clk`` and ``axi_clk`` carries 38 ps of setup uncertainty, which leaves it about 590 ps.

Port budgets at the grade
-------------------------

Every port budget counts from the mean clock arrival at the registers, as on the released line, so the inside of
each arc is the period less the outside figure.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Outside
     - Inside at 800 ps
     - Inside at 941 ps
     - Lost
   * - Window, CTU and field
     - 320 ps
     - 480 ps
     - 565 ps
     - 85 ps
   * - Hop results
     - 400 ps
     - 400 ps
     - 471 ps
     - 71 ps
   * - AXI4-Lite
     - 720 ps
     - 880 ps
     - 1035 ps
     - 155 ps

A window, CTU or field port that kept less than 85 ps as released, or a hop-result port that kept less than 71 ps,
fails at 800 ps if it is built the same way. The slacks below are read in the frame of release 1.3's Liberty view at
SS. That view is written without the input driver, so its mean clock arrival is about 293 ps, not the 323 ps of the
tree itself. Each output carries 4 fF and each input the driver's delay.

.. list-table::
   :header-rows: 1
   :widths: 28 30 21 21

   * - Port
     - Arc
     - Slack as released at 941 ps
     - Slack at 800 ps, built the same way
   * - ``fld_ready``
     - output
     - +42 ps
     - -43 ps
   * - ``win_req_ready``
     - input to the request register's enable
     - +73 ps
     - -12 ps
   * - ``fld_valid``
     - input
     - +74 ps
     - -11 ps
   * - ``hop_data[44]``, ``hop_data[45]``
     - output
     - +68 ps
     - -3 ps
   * - ``ctu_ready``
     - output
     - +87 ps
     - +2 ps
   * - ``hop_ready``
     - input to the result register's enable
     - +83 ps
     - +12 ps

As released, the ready outputs take about 420 to 495 ps from the mean clock arrival to the pin, while a register,
the reset AND and an output buffer need about 200 ps at SS in RVT. At the grade every port register and its reset
AND are placed directly under their pin, the enable trees of ``win_req_ready`` and ``hop_ready`` are built there as
well, and these cells keep a flavour fast enough for the grade's margin through recovery. The first run lists every
port arc in this frame. If ``win_req_ready`` still misses, the window request's output register becomes a
two-entry output buffer whose ready moves only the read pointer. That costs a 2:1 selection after the registers on
``win_req_data``.

SRAM inputs
-----------

The SRAM clocks stay on the early tap, about 60 ps ahead of the registers around them at SS (section Clocks). The
lead cannot grow, because hold at the SRAM inputs at FF binds it. A read takes about 240 ps with the derate, and
the lead helps its data reach the align register well inside the stage. Address, enable and write data into an
SRAM lose the lead instead and must meet the SRAM's setup with its derate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 941 ps (ps)
     - 800 ps (ps)
   * - Period
     - 941
     - 800
   * - Setup uncertainty
     - -28
     - -28
   * - OCV
     - -46
     - -39
   * - Scan flop clock to Q
     - -95
     - -95
   * - SRAM clock lead
     - -60
     - -60
   * - SRAM setup with the 10% derate
     - -55
     - -55
   * - Logic and wire
     - about 657
     - about 523

The 256-bit write data of the window fill runs from the row registers under the north edge to the window SRAM
column at the west edge, so it is the likeliest miss among the SRAM inputs. If the first run shows it, a register
stage beside the column takes it. That stage lies outside the turnaround loop. The clock tree keeps its structure
and its clock gates.

The tree stage sets each SRAM's lead on the placement's wire estimate. In run g2 extraction read every lead 3.2 to
10.9 ps longer than that estimate, and ``u_ctu_sram1`` came to 81.3 ps, outside the band. The grade therefore aims
the lead at 62 ps and holds it to 56 to 68 ps on the estimate (``SRAM_LEAD_PS``, ``SRAM_LEAD_FLOOR_PS`` and
``SRAM_LEAD_CEILING_PS`` in ``flow/config_1250.mk``), in place of the released 66 and 60 to 76 ps. With the released
runs' drift of 13 ps shorter to 9 ps longer and g2's of up to 11 ps longer, a lead inside that window stays within
43 to 79 ps after extraction. But one delay buffer is a wider step than the window, and where the padding steps
past it the longest lead under the ceilings is kept. In run g4 that left ``u_field_sram1`` at 44.4 ps on the
estimate and 35.7 ps after extraction, below the band, while the other five SRAMs came to 41.0 to 67.3 ps. A finer
step of the lead is the size of the buffer beside the SRAM's clock pin: on g4's tree one SRAM's lead read 59.8 ps
with a BUFx4, 69.6 with a BUFx4f and 72.1 with a BUFx5. Run g5 let the tree stage try BUFx4f to BUFx12f there and
keep the one nearest 62 ps under the ceilings (``SRAM_LEAD_DRIVES``), and every lead came to 54.4 to 68.1 ps after
extraction. But its changed tree left ``hop_ready`` 2.7 ps short after the routed repair and the Vt-swap stage, so
g5 has no final database, and the grade is built without the setting as in g4 (run record g5). The lead of
``u_field_sram1`` stays listed after these three attempts.

RTL and path classes
--------------------

The grade implements the change 1 revision as it stands. The first run is synthesis and placement at 800 ps with
that revision unchanged, with repair's Vt swaps, timed at SS with the scan flops, clock gates, OCV and uncertainty
in place. The RTL changes only where that run shows a path class that Vt and sizing cannot close within the SLVT
cap. Such a change is a grade revision, kept as patches in ``g1250/`` that ``make g1250-sources`` applies to a copy
of the change 1 revision in ``build/g1250``, so the released RTL and the patches in ``eco/`` stay as they are. The
testbench of the change 1 revision (``tb/`` with ``eco/tb.patch``) does not change for the grade. A grade revision
must pass it unchanged, with coverage and mutants run on that revision.

The first run's report sorts every failing or near path into these classes, each with its count and worst slack:

- the SAD array's arithmetic stages (difference, compress and accumulate)
- the select and update loop
- the crossings between ``clk`` and ``axi_clk``
- the fan-out of each registered reset
- the SRAM inputs
- the ports of section Port budgets at the grade

The three arithmetic stages hold about 60% of the cells and closed mostly in RVT at 941 ps. If the placed run needs
more than about 20% SLVT before recovery, or an array path misses by more than 40 ps (5% of the period), the array
takes a fourth stage, a second compress stage. It adds one cycle to the turnaround, which the testbench measures at
9 on the released line against the bound of 11. It adds no cycle to a hop, because the two slots alternate. The
select and update loop (the 13-way minimum of the 38-bit key in two stages, then the vector add, range check and
threshold compare) keeps its stages unless the report shows a miss there, because a stage in that loop adds a
cycle to the turnaround as well.

The released worst path is a crossing, from the registered AXI reset ``u_axi_reset.rst_n_q`` to the shadow register
``sad_threshold[4]``, with +10.5 ps at 941 ps. With 141 ps less period it starts about 130 ps short. The fan-out of
a registered reset can be split into a few registered copies of it.

First run and RTL decision
--------------------------

Whether the grade needs an RTL change is decided from the first run at 800 ps. The first run's figures and the
decision that follows from them are given in run record g1.

The first run (g1) needed no RTL change. After the clock tree and its repair the design held 7.2% SLVT cells, and
its worst array path kept 12.1 ps. The reset fan-out kept 20.8 ps, the window write data more than 330 ps into the
SRAM column and ``win_req_ready`` 13.6 ps. Global route ended at -3.9 ps of setup with no overflow. So the grade is
the change 1 revision unchanged, the grade revision holds no patch, and ``g1250/`` keeps only the design file.

The second run (g2) put the control ports' output registers, with the gates between them and their pins, and the
first gates of the ready and valid inputs at their pins after global placement (``flow/g1250/place_ports.tcl``).
The outputs gained 2 to 61 ps after the tree. The inputs lost 6 to 17 ps, because their first gates then sit away
from the rest of their cones, and the registers that ``hop_ready`` enables sit on a leaf about 80 ps earlier than
the mean arrival from which the budget counts. ``hop_ready`` was the only class that missed after routing, and one
Vt swap on its enable buffer closed it (run record g2).

Run g3 moved the chain-end registers to their ``scan_out`` pins and was stopped after the tree, because two of them
fed the select and update loop (run record g3). Run g4 picks chain ends with slack to spare (section Scan at the
grade). It reached global route at -9.1 ps with no overflow, and the routed repair left -1.6 ps, again on
``hop_ready`` into ``u_result_queue``, with every logic cell on those paths already SLVT; the Vt-swap stage took six
of their end flops to LVT or SLVT (section Vt at the grade) and closed setup at +4.5 ps (run record g4). In run g5,
whose tree differed only beside the SRAMs, the same paths were left at -8.8 ps after the routed repair and at
-2.7 ps after eight end flops were swapped, with nothing left to swap (run record g5). They are the grade's weak
point: the enable cone from ``hop_ready`` to the 64 ``hop_data`` registers takes 287 ps, and their leaf arrives
71 ps before the register from which the port budget counts, derates included.

Floorplan at the grade
----------------------

The grade keeps the outline, pins and macro places of release 1.3, which the chip's floorplan already holds. The
die is 226.80 x 114.48 um and the core 224.64 x 112.32 um, and ``flow/g1250/outline.tcl`` sets them in place of
the core sizing from the netlist of section Core size. The pins keep the order of section Pins, and the macros the
places and orientations of section Macro placement.

Upsizing, LVT and SLVT cells and a fourth array stage are expected to add about 10 to 15% to the 6,397 um2 of
standard cells of eco2, which gives about 7,000 to 7,400 um2. Utilization with the macros is then expected to rise
from 54.8% to about 58%. The congestion map at global route shows whether the array's rows need more room, and the
macros stay where they are in any case.

Scan at the grade
-----------------

The grade's stitch keeps the rule of section Scan. It builds eight chains within 5% of their mean length with one
lockup latch, and every chain ends on a register with a reset, so the four-state simulation of the grade's netlist
must pass with no row in ``signoff/pending``. Shift runs at 10 ns as before. The grade is stitched anew, so its
chain order is not eco2's, and the grade's chain view is one of its hand-off views. The scan shift simulation
compares every register's value after a shift with the order and sense that the chain view gives, on eco2 and on
the grade.

Each ``scan_out`` bit is a functional output with a 400 ps budget, so the register that ends a chain is a port
register and sits under its pin, as section Port budgets at the grade asks. In run g2 two chain-end registers lay
132 and 137 um from their pins and missed that budget by 6.4 and 4.3 ps in the Liberty view. In run g3 the
registers were moved to their pins, but two of them were SAD threshold registers of the select and update loop,
which then missed by 79.3 ps. So the grade's stitch takes, for each chain, the nearest register with a reset whose
D and Q pins keep at least 150 ps of setup slack after global placement (about twice what a move of 150 um
costs), and the port stage moves it and the ``scan_out`` buffer to the pin (run g4).

Vt at the grade
---------------

Registers and clock-tree cells stay RVT, because the recovery stage never swaps them. On the released recovered
database these 6,572 cells (6,226 registers and 346 clock-tree cells) give 15.5 of the 39.1 points of RVT. With
LVT registers the RVT floor of 35% would need about 4,800 more RVT logic cells, on paths that have 141 ps less
slack than as released. Synthesis and repair therefore use LVT and SLVT only on the logic that the first run's
report names, and LVT or SLVT scan flops only at the path ends that it names.

The grade's Vt-swap stage on the routed database (``flow/g1250/final_vt_eco.tcl``) names such an end when every
logic cell of a failing path is already SLVT: it then swaps the path's end register one flavour faster, which
shortens its setup time. In run g4 this took six ``hop_ready`` ends in ``u_result_queue`` to LVT or SLVT.

Recovery then runs as on the released line (section Vt plan) and must end with SLVT at most 32% and RVT at least
35% of the standard cells, with every timing target still met. The Vt-mix reports before and after recovery are
hand-off views of the grade, and its leakage is reported beside the released line's.

Power and IR drop at the grade
------------------------------

Switching power scales with the clock. At the sustained workload at TT the grade is expected to take about 81 mW
(68.95 mW x 1.25 / 1.0625), plus the leakage of its added LVT and SLVT cells. The static IR drop at sign-off's
feed points is expected near 0.9% against the limit of 3% (0.75% on eco2, scaled by the same ratio), with the
SRAMs counted at 5.9, 5.9 and 3.6 mW. Both figures are estimates of the plan, and the SRAM part of each also rests
on the macros' typical-only views.

Sign-off of the grade
---------------------

The configuration's design file (``g1250/design.json``) lists the copy in ``build/g1250``, which is the change 1
revision, or the grade revision if the first run asks for one. Its ``[frozen]`` table starts at the released eco2
database and keeps the ports, pins, pin order and outline, which shows that the grade is a drop-in. It keeps nothing
else, because the grade is placed and routed anew. The rebuilt check holds the grade's LEF equal to the released
LEF in ``views/``, and its Liberty views at SS and FF, chain order and Vt-mix reports equal to their copies in
``views/g1250/``. Equivalence compares the grade with its synthesized RTL, with the scan ports inserted.

The testbench must pass on the grade's RTL and netlists with cycles per hop and turnaround within their goals. The
four-state reset simulation, the scan shift simulation, the clock report at SS and FF, the Vt mix and the
floorplan check must pass on the grade.
