===================================
Mistley-TME interface specification
===================================

Mistley-TME searches the 16x16 luma blocks of one tile and returns one 64-bit result for every hop of every block.
You program a picture over AXI4-Lite and start it. The engine then takes the picture's CTU pixels and co-located
vector field on two input streams, sends a window request for every hop, takes the 24 window rows that come back
for each request, and sends the hop results. Everything here is seen at the ports of ``mistley_tme`` (parameter
``ENGINES`` = 13).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 941 ps
   * - ``axi_clk``
     - 1
     - in
     - 
     - AXI clock, 1882 ps, ``clk`` divided by two with rising edges aligned
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Core reset, active low, synchronous
   * - ``axi_rst_n``
     - 1
     - in
     - ``axi_clk``
     - AXI reset, active low, synchronous
   * - ``win_row_data``, ``win_row_valid``, ``win_row_ready``
     - 256
     - in
     - ``clk``
     - Window rows
   * - ``win_req_data``, ``win_req_valid``, ``win_req_ready``
     - 48
     - out
     - ``clk``
     - Window requests
   * - ``ctu_data``, ``ctu_valid``, ``ctu_ready``
     - 128
     - in
     - ``clk``
     - CTU pixels
   * - ``fld_data``, ``fld_valid``, ``fld_ready``
     - 64
     - in
     - ``clk``
     - Co-located vector field
   * - ``hop_data``, ``hop_valid``, ``hop_ready``
     - 64
     - out
     - ``clk``
     - Hop results
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - 12
     - in
     - ``axi_clk``
     - Write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - 32, 4
     - in
     - ``axi_clk``
     - Write data (``s_axi_wstrb`` is ignored)
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - 2
     - out
     - ``axi_clk``
     - Write response, always OKAY
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - 12
     - in
     - ``axi_clk``
     - Read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - 32, 2
     - out
     - ``axi_clk``
     - Read data, always OKAY
   * - ``scan_en``
     - 1
     - in
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - 
     - Scan chains (``scan_out`` is 0 until the chains are inserted)

The direction of a stream is the direction of its data. Its ready runs the other way.

In functional mode (``scan_en`` at 0), every ``scan_out`` bit reads a known value after a reset of both domains,
from change 2 on. The value is otherwise unspecified, and the top must not use it.

Handshake
=========

A beat transfers at a rising edge of ``clk`` at which valid and ready are both 1. Once a sender raises valid, it
keeps valid high and the data unchanged until the beat is taken. The engine keeps this rule on its outputs, and
every source must keep it on the inputs. Ready may rise and fall at any time, and the engine's ready inputs may be
held low for any number of cycles.

Each input port captures data and valid in a register at the pin and has a two-entry skid buffer, so its ready
comes from a register and never depends on valid in the same cycle. Each output port drives data and valid from
a register, and its ready input drives that register's load enable.

The AXI4-Lite slave follows the same rule on ``axi_clk`` (see Registers).

Picture job
===========

Tile and CTU rows
-----------------

A picture covers a tile of ``WIDTH_CTUS`` CTUs (1 to 30, so the tile width W = 64 x ``WIDTH_CTUS`` pixels) by
``HEIGHT_BLOCKS`` block rows (1 to 136, so the tile height H = 16 x ``HEIGHT_BLOCKS`` lines). CTU row n holds
rows_in_ctu = min(4, ``HEIGHT_BLOCKS`` - 4n) block rows, so only the last CTU row can be partial, and every CTU of
that row has blocks_per_ctu = 4 x rows_in_ctu blocks. For example, a tile of 2160 lines has 135 block rows, and
each CTU of its last CTU row (row 33) has 3 block rows and 12 blocks. The picture covers CTU rows ``START_ROW`` up
to the last one.

Block numbering and order
-------------------------

Blocks inside a CTU are numbered in raster order, b = 4 x by + bx for bx and by from 0 to 3. Block b sits at pixel
(16 bx, 16 by) of its CTU, so block 2 is at (32, 0) and block 4 at (0, 16). A partial CTU holds blocks 0 to
blocks_per_ctu - 1. Block b of CTU ctu_x in CTU row n sits at tile position x = 64 ctu_x + 16 bx,
y = 64 n + 16 by.

The block index i = ctu_x x blocks_per_ctu + b numbers the blocks of one CTU row (0 to 479). It orders the field
entries and tags the window requests and the results.

Blocks are admitted in order, CTU row by CTU row, CTU by CTU in raster order, and b ascending.

Counts
------

For a picture, with R = ``HEIGHT_BLOCKS`` - 4 x ``START_ROW`` block rows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Blocks
     - N = 4 x ``WIDTH_CTUS`` x R
   * - CTU beats
     - 16 x N
   * - Field entries
     - N
   * - Results of one block
     - \|T\| when every chain hop passes, otherwise h + 1 when chain hop h fails (1 to \|T\| + 1)
   * - Window requests
     - One for every result
   * - Window row beats
     - 24 for every request

A full tile of one instance at 2160p (``WIDTH_CTUS`` 30, ``HEIGHT_BLOCKS`` 135, ``START_ROW`` 0) has 16,200 blocks
and 259,200 CTU beats.

CTU pixel stream
----------------

For each CTU of the picture in admission order, the source sends blocks_per_ctu x 16 beats on ``ctu_data``. Beat k
of a CTU carries row k mod 16 of block k div 16, as 16 pixels with pixel j (from the left) in bits 8j+7 to 8j.
``ctu_ready`` is low when no picture is in progress, when no CTU SRAM is free (see Shared resources), and once
every beat of the picture is in.

Field stream
------------

For each CTU row of the picture, the source sends one entry for each block of the row, in order of the block index
i, on ``fld_data``. ``fld_ready`` is low when no picture is in progress, when the field ring is full (see Shared
resources), and once every entry of the picture is in.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - mv_x
     - Co-located vector x, quarter pel, two's complement
   * - 31:16
     - mv_y
     - Co-located vector y, quarter pel, two's complement
   * - 36:32
     - td
     - Picture distance of the co-located vector, signed 5-bit
   * - 37
     - inter
     - 1 for a valid inter vector, 0 for intra or unavailable
   * - 63:38
     -
     - Ignored (sources send 0)

Hops
====

Chain
-----

Let T be the target distance (``TARGET_DIST``, -8 to -1 or 1 to 8). Chain hop h, for h from 1 to \|T\|, searches
the reference picture at distance sign(T) x h. Hop 1 is centered on (0, 0), and hop h + 1 on the best full-pel
vector of hop h.

A hop with center (cx, cy) has 117 candidates, the full-pel vectors (x, y) = (cx + dx, cy + dy) for dx from -6 to
+6 and dy from -4 to +4. The SAD of a candidate is the exact unsigned 16-bit sum (at most 65,280) of the absolute
differences between the block's 16x16 pixels and the 16x16 pixels of the reference picture at the block position
plus (x, y).

Tie rule
--------

The best candidate is the one with the smallest key {SAD, \|x\|+\|y\|, raster}, compared in that order, where
x and y are the candidate's full-pel vector (center plus offset, not the offset alone) and
raster = (dy + 4) x 13 + (dx + 6). For example, with center (4, 0) and equal SADs, offset (-1, 0) gives
\|x\|+\|y\| = 3 and wins over offset (0, -1), which gives 5.

Pass and fail
-------------

A chain hop fails on threshold when its best SAD is above ``SAD_THRESHOLD``. It fails on range when its best
vector has \|x\| > 32 or \|y\| > 16 full pels. When both hold, the failure is on threshold. A block whose chain
hops all pass is done after hop \|T\|. A block whose chain hop h fails, at any h up to \|T\|, stops its chain and
runs the fallback hop as hop h + 1.

Fallback
--------

The fallback hop uses the block's field entry (mv, td, inter) with tb = T. It searches the picture at distance T
around the fallback center and is neither threshold- nor range-checked.

The scaled vector is (0, 0) when inter is 0 or td is 0, and mv itself when td equals tb. Otherwise it follows the
HEVC temporal scaling rule, in which division truncates toward zero and >> is an arithmetic shift::

   tx     = (16384 + (|td| >> 1)) / td
   dsf    = clip(-4096, 4095, (tb * tx + 32) >> 6)
   p      = dsf * mv                                   for each component
   scaled = clip(-32768, 32767, sign(p) * ((|p| + 127) >> 8))

The fallback center is the scaled vector rounded to full pel with an arithmetic shift and then clipped, so that
every candidate vector stays inside the 16-bit quarter-pel range::

   cx = clip(-8186, 8185, (scaled_x + 2) >> 2)
   cy = clip(-8188, 8187, (scaled_y + 2) >> 2)

For example, mv_x = 4096 with td = 1 and tb = 8 gives tx = 16384, dsf = 2048, scaled_x = 32767 after the clip, and
cx = 8185 after the second clip.

Window request
--------------

Every hop of a block is preceded by one window request. For a block at tile position (bx_t, by_t) and a hop with
center (cx, cy), the window's left edge is left = bx_t + cx - 6 and its top is top = by_t + cy - 4. The request
carries x = left with its two LSBs cleared (two's complement) and y = top. The column offset, left mod 4, stays
inside the engine. For hop 1 of the block at (64, 0), left = 58, so x = 56 and y = -4.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - x
     - Window corner x, full pel, a multiple of 4, two's complement, tile coordinates
   * - 29:15
     - y
     - Window corner y, full pel, two's complement, tile coordinates
   * - 34:30
     - distance
     - Picture distance, signed 5-bit (sign(T) x h for chain hop h, T for the fallback hop)
   * - 36:35
     - buffer
     - Window buffer 0 to 3, chosen by the engine (2 x slot + half)
   * - 45:37
     - block
     - Block index i in the CTU row
   * - 47:46
     -
     - 0

Window rows
-----------

The fetch unit answers every request with 24 beats on ``win_row_data``, in request order. Beat r carries pixels
x to x + 31 of line y + r of the reference picture at the requested distance, pixel j in bits 8j+7 to 8j.
Coordinates outside the picture are clamped to 0 to W - 1 and 0 to H - 1 (edge replication).

Hop result
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - vector x
     - 4 x best full-pel x, quarter pel, two's complement
   * - 31:16
     - vector y
     - 4 x best full-pel y, quarter pel, two's complement
   * - 47:32
     - SAD
     - Best SAD of the hop
   * - 56:48
     - block
     - Block index i in the CTU row
   * - 60:57
     - hop
     - 1 to 8 for a chain hop, one more than the failed hop for the fallback hop
   * - 62:61
     - kind
     - 0 chain hop passed, 1 failed on threshold, 2 failed on range, 3 fallback hop
   * - 63
     - last
     - 1 on the block's final result

The vector of a failed hop is its best vector, even when that vector is out of range. The results of one block
leave in hop order. Results of the two blocks in flight may interleave, and the order between blocks is free.
Every block of the picture gives each of its results exactly once.

Turnaround
==========

Turnaround is counted in ``clk`` cycles within one block's chain. It runs from the cycle in which the window SRAM
read of the hop's last window row is issued (row 23 of the last dy pass) to the first cycle in which the block's
next request (its next chain hop or its fallback hop) is presented on ``win_req_valid``. Cycles in which an
earlier request waits at the port with ``win_req_ready`` low are not counted, and the admission of a new block is
not a turnaround. Turnaround is at most 11 cycles. The engine measures each one, and ``TURNAROUND_MAX`` holds the
largest since the last picture start.

Registers
=========

The slave has a 12-bit byte address and 32-bit data. Addresses are word aligned and every write is a full word
(``s_axi_wstrb`` is ignored). Bits outside the listed fields read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x4D544D45
     - Constant
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] start. Writing 1 requests a picture start. Writing 0 does nothing. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] busy (picture in progress), [1] core_reset (``rst_n`` as registered at the pin, see Resets),
       [2] param_error (the last start was rejected), [3] start_ignored (the last start event was ignored, from
       change 1 on)
   * - 0x00C
     - ``TARGET_DIST``
     - RW
     - 0
     - [4:0] T, signed
   * - 0x010
     - ``SAD_THRESHOLD``
     - RW
     - 0
     - [15:0] threshold
   * - 0x014
     - ``TILE_SIZE``
     - RW
     - 0
     - [4:0] ``WIDTH_CTUS``, [23:16] ``HEIGHT_BLOCKS``
   * - 0x018
     - ``START_ROW``
     - RW
     - 0
     - [5:0] first CTU row of the picture
   * - 0x01C
     - ``TURNAROUND_MAX``
     - RO
     - 0
     - [3:0] largest turnaround since the last start, cleared at a start
   * - 0x020
     - ``HOP_COUNT``
     - RO
     - 0
     - Results transferred on ``hop_data`` since the last start, cleared at a start
   * - 0x024
     - ``BLOCK_COUNT``
     - RO
     - 0
     - Blocks whose last result has entered the result queue since the last start, cleared at a start
   * - 0x028
     - ``FALLBACK_COUNT``
     - RO
     - 0
     - Fallback hops since the last start, each counted when the failed chain hop's result enters the result
       queue, cleared at a start

Reads of unmapped addresses return 0, and writes to them are ignored. Every response is OKAY. The slave takes
one write and one read at a time. ``s_axi_awready`` and ``s_axi_wready`` are low while a write response is
pending, and ``s_axi_arready`` is low while read data is pending. The write address and the write data may
arrive in either order or together, and the slave answers with one write response once it has both.

``STATUS.start_ignored`` exists from change 1 on. Release 1.1 reads 0 in ``STATUS[3]``.

``STATUS``, ``TURNAROUND_MAX`` and the counters belong to the core domain and are read as levels. A read returns
the core-domain values of the ``clk`` cycle before the edge at which its address is taken. A result transferred at
edge k is counted in ``HOP_COUNT`` from edge k + 1, so a read whose address is taken at k + 2 or later includes it.
During a picture ``BLOCK_COUNT`` and ``FALLBACK_COUNT`` can include results that have not yet been transferred, and
at its end they are exact. The parameter registers belong to the AXI domain. A write to a parameter register during
a picture changes nothing in that picture, because the engine works from copies taken at the start.

Picture start
=============

Writing 1 to ``CONTROL.start`` flips a start toggle in the AXI domain. The core domain compares it with its own
copy, and a difference is a start event, after which the copy follows the toggle. A start is decided at the first
``clk`` edge after its write takes effect, so every ``STATUS`` read whose address is taken after that edge shows
its outcome. At a start event the engine copies the parameter registers. If no picture is in progress and the
parameters are valid, the picture starts, ``STATUS.busy`` rises, ``STATUS.param_error`` clears and the counters and
``TURNAROUND_MAX`` clear. The picture ends, and ``STATUS.busy`` falls, when every block has retired and every
result has been transferred.

A start is rejected when T is 0 or outside -8 to 8, when ``WIDTH_CTUS`` is 0 or above 30, when ``HEIGHT_BLOCKS``
is 0 or above 136, or when ``START_ROW`` is beyond the last CTU row (ceil(``HEIGHT_BLOCKS`` / 4) - 1). A rejected
start sets ``STATUS.param_error`` and starts nothing. The reset values are rejected (``TILE_SIZE`` is 0), so a
start before programming does nothing but set the error.

A start event while a picture is in progress is ignored. It neither queues a picture nor changes
``STATUS.param_error``, so you must wait for ``STATUS.busy`` to fall before the next start.

From change 1 on, ``STATUS.start_ignored`` records whether the last start event was ignored, so that you can tell
a lost start from a slow picture. Every start event sets or clears it at the ``clk`` edge at which the start is
decided:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Start event
     - Picture
     - ``STATUS.param_error``
     - ``STATUS.start_ignored``
   * - During a picture (ignored)
     - Goes on
     - Unchanged
     - 1
   * - Accepted
     - Starts
     - 0
     - 0
   * - Rejected
     - None starts
     - 1
     - 0

The bit keeps its value through the end of a picture and until the next start event that is not ignored. A start
event in the ``clk`` cycle at whose end ``STATUS.busy`` falls is ignored as in release 1.1, because the picture is
still in progress at that edge. ``STATUS.busy`` falls and ``STATUS.start_ignored`` is set at the same edge, and you
must write ``CONTROL.start`` again. ``STATUS.busy`` falls at the second ``clk`` edge after the edge at which the
picture's last result is transferred, so a start whose write takes effect up to one ``clk`` edge after that
transfer is ignored, and one that takes effect later is not.

Resets
======

Entry and exit
--------------

Each reset pin is registered at the pin in its own clock domain. Let edge A be the first edge of the domain's
clock that samples the pin low, and edge B the first that samples it high again. The domain is in reset from edge
A + 1 to edge B + 1. Every ready output of the domain is low from just after A until just after B. A beat that
completes on an input at edge A (ready was still high) is discarded. Output valids are low from just after
A + 1 until the logic presents new data after reset. An output beat taken at edge A + 1 is stale, and the sinks,
which share the domain's reset, discard it. The domain works normally from edge B + 1 on, and a transfer in the
first cycle after B (completing at edge B + 1) is accepted on every port of the domain that its own rules leave
ready (after a core reset ``ctu_ready`` and ``fld_ready`` stay low until a picture starts).

Core reset alone
----------------

While ``rst_n`` holds the core domain in reset, the engine stops. The blocks in flight, the loaded CTUs, the field
entries, the queued results and the window requests and rows still on their way are dropped, and the picture in
progress ends (``STATUS.busy`` = 0). ``STATUS.param_error``, ``STATUS.start_ignored``, ``TURNAROUND_MAX`` and the
counters clear. The AXI slave still answers. ``STATUS.core_reset`` shows ``rst_n`` as registered at the pin, one
``clk`` cycle ahead of the domain, so it reads 1 in a read whose address is taken from edge A + 1 to edge B. The
read at A + 1 can still show the other fields as they were before the reset, and the read at B + 1 shows them
cleared with ``core_reset`` = 0. A read of ``STATUS`` in the first ``axi_clk`` cycle after the core reset ends
returns ``start_ignored`` = 0, whatever it was before the reset. The parameter registers keep their values, so you
can start the next picture as soon as ``STATUS.core_reset`` reads 0. The fetch unit, the CTU and field sources and
mode decision are reset with ``rst_n``, so no stale window row or stream beat arrives after a core reset.

AXI reset alone
---------------

While ``axi_rst_n`` holds the AXI domain in reset, the AXI registers clear (the parameters and the start toggle),
and a write or read in progress is dropped without a response. The picture in progress is never changed by an AXI
reset, because the engine works from its own copies. Its results keep flowing, and ``STATUS`` and the counters
read their current values after the reset. ``STATUS.start_ignored`` belongs to the core domain and is left as it
is, so a read in the first ``axi_clk`` cycle after the AXI reset ends returns the value that it had before the
reset.

Start command across a reset
----------------------------

While either domain is in reset, and in the first ``clk`` cycle after a core reset (from edge B + 1 to edge B + 2),
the core's copy follows the start toggle and no start event is raised. A reset of one domain alone therefore never
creates a start, whatever the number of starts before it was, odd or even. A start whose write takes effect from
edge A to edge B + 1 of a core reset is dropped without an error, and one that takes effect later is taken. Read
``STATUS.core_reset`` as 0 before you start a picture after a core reset. A start written in the first ``axi_clk``
cycle after an AXI reset ends is taken. A start that is dropped in this way raises no start event, so it leaves
``STATUS.start_ignored`` as the reset left it.

Shared resources and order
==========================

Where two requests meet on one resource, the outcome is as follows.

Window buffers and window SRAMs
   Each slot owns one window SRAM with two buffers (rows 0 and 32). The array reads one SRAM during a hop. A
   window row whose buffer lies in the SRAM that the array is reading waits, with ``win_row_ready`` low, until that
   hop's reads end. The read is never delayed, and the row is written afterwards. Later windows wait behind it,
   because rows arrive in request order.

CTU SRAMs
   The two CTU SRAMs hold consecutive CTUs. A CTU SRAM takes the next CTU only when every block of the CTU it holds
   has retired, counted by retirements and not by block index, so loading CTU n + 2 waits for every block of
   CTU n. The loader never writes a CTU SRAM that a block in flight still reads.

Field entries
   The field entries form a ring of 512. Each entry is read once, when its block is admitted, and its place is
   free from then on. The source may run up to 512 entries ahead of admission, across CTU rows.

Input streams
   The CTU pixel, field and window-row streams must be served independently. No source may hold back a beat of
   one of them until a beat of another has been taken. The field entries of a CTU row must be offered without
   waiting for that row's CTU beats, and the fetch unit must answer each window request whatever ``ctu_ready``
   and ``fld_ready`` do. A source that waits on another stream can stop the picture for good, because a CTU SRAM
   is freed only when the blocks of its CTU have retired, and they need their field entries and windows first.

Result queue
   A hop reserves its place in the result queue before it starts. When every place is reserved, no further hop
   starts until ``hop_ready`` lets a result leave. No result is lost or repeated under any ``hop_ready``
   pattern.

Two AXI accesses to one register
   A write takes effect at the ``axi_clk`` edge at which its later half, address or data, is taken, which is the
   edge at which ``s_axi_bvalid`` rises. A read whose address is taken at that edge returns the old value, and a
   later read the new one.

Start while busy
   Ignored, as in Picture start, and from change 1 on recorded in ``STATUS.start_ignored``.

Start with bad parameters
   Rejected, with ``STATUS.param_error`` set.

Exit from reset
   The first cycle after each reset ends may transfer on every port of the domain that its own rules leave ready
   (see Resets).

Results of different blocks
   The order between blocks is free, and within a block the results leave in hop order.
