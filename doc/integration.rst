=============================
Mistley-TME integration notes
=============================

Mistley-TME is delivered as one flat hard macro, ``mistley_tme``, with a die of 226.80 x 114.48 um (25,964 um2)
and a core of 224.64 x 112.32 um. The outline is fixed and the LEF gives it. The chip places two instances, one
for each tile column, each with its north edge abutting the fetch and mode-decision cluster. This note lists what
the top must provide and what it gets. The ports, formats and registers are in the interface specification, and
the derivations in the block plan.

Clocks
======

The block has two clock ports. ``clk`` is the core clock at 1.0625 GHz (941 ps). ``axi_clk`` is 531 MHz
(1882 ps), and the top must make it from ``clk`` with its own synchronous divide-by-two, so that the rising edges
of the two clocks are aligned at the block's pins. The AXI4-Lite master must be clocked by that same ``axi_clk``.

The skew between the ``clk`` and ``axi_clk`` pins must stay within 10 ps at every corner, in both modes. Every
register crossing between the two clocks is a single-cycle path inside the block, and the block is closed with
that 10 ps added to the setup and hold uncertainty of those paths. The block's Liberty views hold no check for
these internal paths, so the top's own timing cannot see a violation of the limit. You must hold it by clock
tree construction (for example, by taking both pins from one balanced branch after the divider's retiming).

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and must be synchronous to
their own clock, driven like any other input of that clock, because the block registers each at its pin without
a synchronizer. Either reset may be asserted alone, and a low level at one edge of its clock is enough. The
interface specification, section Resets, gives what each reset alone does.

The fetch unit, the CTU and field sources and mode decision must be reset with ``rst_n``, and the AXI master with
``axi_rst_n``. The block drops the windows, CTU beats and field entries that are in transit when the core is
reset, so a neighbour that kept running would later send stale data.

Input streams
=============

The CTU pixel, field and window-row streams must be served independently. No source may hold back a beat of one of
them until a beat of another has been taken. The field entries of a CTU row must be offered without waiting for that
row's CTU beats, and the fetch unit must answer each window request whatever ``ctu_ready`` and ``fld_ready`` do. The
block holds only two CTUs and frees one only when its blocks have retired, so a source that waits on another stream
can stop the picture for good (the interface specification, section Shared resources).

Power
=====

The block's supply pins are its M7 straps (``VDD`` and ``VSS``). It uses M1 to M7 for signals and its own grid and
leaves M8 and M9 to the top. The top's M8 straps must cross the block at a pitch of 12.96 um for each rail and
connect to every M7 strap of that rail at each crossing. The block's IR analysis assumes feed points at exactly
those crossings, with the first ``VDD`` strap 3.24 um above the die's lower edge and each ``VSS`` strap 6.48 um
above a ``VDD`` strap, so a coarser M8 pitch voids its IR figure. The feed points are written into the sign-off
configuration by ``scripts/ir_sources.tcl`` from the block's own M7 straps (21 for each rail, 189 points each).

IR drop
=======

The IR-drop limit of the chip is shared between the levels, because the drops of the top's grid and of the
block's grid add. The block's static IR drop of at most 3% of the supply on each rail is its own share, measured
from the M7 feed points down to the cells. The top must budget its own drop, from the bumps down to those feed
points, so that the sum stays within the chip's limit. The block's figure counts 5 mW for each of the four larger
SRAMs and 3 mW for each of the two field SRAMs (26 mW), with the standard cells at the activity of the sustained
workload.

Shift mode
==========

Scan shift runs at 100 MHz on eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) with ``scan_en`` high. In the
shift mode both clock ports must carry the same 10 ns scan clock, which the top provides by bypassing its divider
for ``axi_clk``. Chains that cross from one clock port's domain to the other do so through lockup latches inside
the block. ``scan_en`` must be 0 in functional mode.

Port timing
===========

The block is closed with these external delays. The top must keep its own part of each path within the outside
figure. The figure is measured from the clock edge as it reaches the block's registers, which is the edge at the
clock pin plus the block's mean insertion delay. The Liberty views give that delay as the latency of each clock
pin, so a top that balances its tree to the views sees exactly these figures.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Clock
     - Outside
     - Inside the block
   * - ``win_row_*``, ``win_req_*``, ``ctu_*``, ``fld_*``
     - ``clk``
     - 376 ps
     - 565 ps, one register and its wire
   * - ``hop_*``
     - ``clk``
     - 470 ps
     - 471 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 847 ps
     - 1035 ps

The outside figure applies to inputs and outputs alike. Every port's model assumes a ``BUFx4_ASAP7_75t_R`` driver
and a 4 fF load. Each input is captured in a register at the pin, and each output leaves from a register. The
ready inputs ``win_req_ready`` and ``hop_ready`` are the exception, because each drives the load enable of its
output register directly. The top must therefore keep those two within their outside figure like any data
input.

Pins
====

The five wide interfaces sit on the north edge in the fetch and mode-decision cluster's pin order, from west to
east:

#. window rows (``win_row_data[255:0]``, ``win_row_valid``, ``win_row_ready``)
#. window request (``win_req_data[47:0]``, ``win_req_valid``, ``win_req_ready``)
#. CTU pixels (``ctu_data[127:0]``, ``ctu_valid``, ``ctu_ready``)
#. vector field (``fld_data[63:0]``, ``fld_valid``, ``fld_ready``)
#. hop results (``hop_data[63:0]``, ``hop_valid``, ``hop_ready``)

Within each interface the data bus runs from its LSB at the west end, followed by valid and then ready. That is 570
pins on the north edge. The AXI slave, both clocks, both resets and the scan ports, 127 pins, sit on the west edge
on M4 and M6. The LEF gives every pin's layer and position.

Threshold flavours and leakage
==============================

The delivered database is leakage-recovered. Its standard cells are of four threshold flavours with the same
footprints, and the clock trees and registers keep the flavours they were built with.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Share
   * - SLVT
     - 839
     - 1.97%
   * - LVT
     - 1,245
     - 2.93%
   * - RVT
     - 16,603
     - 39.07%
   * - SRAM (highest Vt)
     - 23,809
     - 56.03%

Leakage of the standard cells is 12.3 uW at TT and 104.3 uW at SS (33.0 and 243.9 uW before recovery). The six
SRAM macros add 773 uW by their typical-only views, which give no other corner. These figures are from run r7.
The GDS holds the cells of all four flavours, so your own stream-out and checks must read the kit's SRAM-flavour
library as well.

Views
=====

The hand-off holds these views of the eco2 database, which is change 2 made on the eco1 database, itself change 1
made on the leakage-recovered database. ``make views`` writes them into ``build/views/eco2``, and the LEF, both
Liberty files and the scan chain order are also kept in the repository under ``views/``, beside the Vt-mix reports
of the base and recovered databases. The views of eco1, the previous hand-off, are kept under ``views/eco1/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``mistley_tme.gds``
     - Layout of the macro. The SRAM macros are empty cells, because the kit has no layout for them.
   * - ``mistley_tme.lef``
     - Outline, pins, obstructions on M1 to M7 and the M7 supply straps
   * - ``mistley_tme_slow.lib``, ``mistley_tme_fast.lib``
     - Interface timing at SS (0.63 V, 100 C) and at FF (0.77 V), each written in a session with only its own
       corner loaded
   * - ``mistley_tme.v``
     - Verilog of the final database, with the scan chains and without physical-only cells
   * - ``mistley_tme.spef``
     - Parasitics of the final database. The kit has one set of extraction rules, so the same file serves SS and
       FF.
   * - ``mistley_tme_func.sdc``, ``mistley_tme_shift.sdc``
     - Constraints of the functional and shift modes, with every budget resolved to numbers. The shift mode holds
       the SE pin of every scan register at 1 and leaves ``scan_en`` free with its functional budget, because
       with the kit's Liberty a clock gate whose SE is held at 1 stops the clock in OpenSTA. Keep it so in the
       top's shift mode, or the registers behind the clock gates are left untimed.
   * - ``mistley_tme_scan_chains.txt``
     - Order of the eight scan chains from ``scan_in`` to ``scan_out``, with the sense of every register (section
       Change 2)

Each Liberty view holds, for every port, the setup and hold of each input against ``clk`` or ``axi_clk``, the
clock-to-output delay of each output as a table over load, the pin capacitances, and the minimum and maximum
latency of both clock pins. The views are written without the input driver, so you add your own drivers' delays.

The views leave out the following, which you must cover at the top:

- Every path inside the block, the single-cycle crossings between ``clk`` and ``axi_clk`` among them. The 10 ps
  pin skew limit of section Clocks is therefore invisible to the top's timing.
- The 5% on-chip variation and the clock uncertainty with which the block is closed. Derate the block's arcs as
  you derate your own cells.
- The shift mode. ``scan_en`` has no arc in the views.

No port arc passes through an SRAM, so the SRAMs' typical-only views affect only paths inside the block. Every
figure that rests on them (SRAM path timing with its 10% derate, SRAM power and the IR analysis) is an estimate.

Change 1
========

Change 1 adds one status bit, ``STATUS[3]`` (``start_ignored``). It reads 1 when the last start event was ignored
because a picture was in progress, so that software can tell a lost start from a slow picture. The interface
specification, sections Picture start and Resets, gives every case. Release 1.1 reads 0 in that bit; release 1.2,
the eco1 database, has it.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 8 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] busy, [1] core_reset, [2] param_error, [3] start_ignored (from change 1 on)

The change is made as an ECO on the recovered database, and the resulting eco1 database becomes the hand-off. For
the top it means the following:

- One more ``STATUS`` bit. The bit belongs to the core domain, so a core reset clears it and an AXI reset alone
  leaves it.
- No change to the ports, the pins or the outline. The port timing moves within the port budgets: the setup of
  ``s_axi_araddr`` rises by up to 37.4 ps and its hold by up to 32.1 ps at SS, because a read-address path now runs
  through the new cells, and the clock-to-output of ``ctu_ready``, ``fld_ready`` and ``win_row_ready`` rises by
  7.9 ps at SS. Every other arc moves by less than 1.5 ps, apart from two ``scan_out`` bits (up to 8.0 ps).
- Every view of section Views is written again from the eco1 database. The GDS, netlist and SPEF hold the new
  cells, so you must take all the views together.
- The Vt mix and leakage figures of section Threshold flavours and leakage are those of run r7's recovered
  database. On eco1 they are the same to the figures' precision, with RVT at 39.06% and the SRAM flavour at
  56.04% (run record e1).

Change 2
========

Change 2 makes every ``scan_out`` bit read a known value in functional mode (``scan_en`` at 0) after a reset of
both domains. Its value is otherwise unspecified, and the top must not use it. In the netlists of the eco1 and
earlier databases, ``scan_out[2:0]`` read unknown after reset in a four-state simulation, because chains 0 to 2
ended on datapath registers without reset. Chains 6 and 7 ended on row-port skid registers without reset, which
read known only while the row-port inputs are held at known values during reset.

The change is a metal-only ECO on the eco1 database, and the resulting eco2 database becomes the hand-off. Five
registers of the picture-control counters, all taken from chain 3, are moved to the ends of chains 0, 1, 2, 6
and 7. No cell is added, removed, resized or moved. The ports, pins, outline, register functions, hop results and
port budgets stay as they were, and shift mode still runs eight chains at 100 MHz with one lockup latch, in
chain 7.

.. list-table::
   :header-rows: 1
   :widths: 7 38 31 10 14

   * - Chain
     - Old last register
     - Moved register, now last
     - Registers
     - Sense at ``scan_out``
   * - 0
     - ``u_search.g_group[0].current_row[48]``
     - ``u_picture_control.fallback_count[30]``
     - 780
     - true
   * - 1
     - ``u_search.g_group[3].g_engine[1].u_engine.difference[0]``
     - ``u_picture_control.fallback_count[27]``
     - 779
     - inverted
   * - 2
     - ``u_search.g_group[3].g_engine[2].u_engine.difference[48]``
     - ``u_picture_control.hop_count[29]``
     - 779
     - inverted
   * - 6
     - ``u_row_port.skid_data[13]``
     - ``u_picture_control.hop_count[25]``
     - 779
     - inverted
   * - 7
     - ``u_row_port.skid_data[68]``
     - ``u_picture_control.block_count[31]``
     - 779
     - inverted

Each of these chains held one register fewer on eco1, and its sense at ``scan_out`` was the opposite. Chain 3 now
holds 773 registers, five fewer, and its sense at ``scan_out`` is inverted where it was true. Chains 4 (779
registers, inverted) and 5 (778 registers, true) are unchanged. Inside chain 3 the positions and senses from
``scan_in`` shift behind each moved register's old place, so take every register's sense from the chain view and
not from eco1's order.

Your pattern generation must read the new chain order from ``views/mistley_tme_scan_chains.txt``, which
``make views`` writes from the hand-off database. Lines that begin with ``#`` are comments. Each chain starts with
a chain line, followed by one line for each scan register and lockup latch from ``scan_in`` to ``scan_out``::

   chain 0 scan_in[0] scan_out[0] cells 780 latches 0 out_sense true
   0 1 u_search.g_group[0].u_aligner.row_out[15]$_DFF_P_ SDFHx1_ASAP7_75t_R clk true
   0 2 u_search.g_group[0].u_aligner.row_out[14]$_DFF_P_ SDFHx1_ASAP7_75t_R clk inverted

A chain line gives the chain, its two ports, its number of scan registers and lockup latches, and its sense at
``scan_out``. A cell line gives the chain, the position from ``scan_in`` (a dash for the lockup latch, which is not
counted), the instance as named in the netlist, the cell, the clock port that clocks it, and its sense. The sense
is the value that the cell holds after a shift, against the bit that entered at ``scan_in`` (true or inverted).

The ``clk`` to ``scan_out`` arcs of the changed chains now start at the moved registers, so both Liberty views
change in those arcs (run record e2 gives the figures). Every view of section Views is written again from the eco2
database, so you must take all the views together. Area, Vt mix and leakage are those of eco1.

Two speed grades
================

The block comes in two speed grades with the same function and the same abstract. The released macro runs at
1.0625 GHz and is the eco2 database. The 1.25 GHz grade is the same function, the change 1 revision, synthesized,
placed and routed anew at 800 ps in the released outline, and its hand-off is the ``g1250_recovered`` database.
Both have ``STATUS[3]`` (section Change 1), and in both every ``scan_out`` bit reads a known value after reset
(section Change 2). The register map, the formats and the behaviour at the ports are the same.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Released macro
     - 1.25 GHz grade
   * - Database
     - eco2
     - ``g1250_recovered``
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 1.25 GHz (800 ps)
   * - ``axi_clk``
     - 531 MHz (1882 ps)
     - 625 MHz (1600 ps)
   * - Outside delay of ``win_row_*``, ``win_req_*``, ``ctu_*``, ``fld_*``
     - 376 ps
     - 320 ps
   * - Outside delay of ``hop_*``
     - 470 ps
     - 400 ps
   * - Outside delay of ``s_axi_*``
     - 847 ps
     - 720 ps
   * - Committed views
     - ``views/``
     - ``views/g1250/``

The two macros are drop-in equal. They have the same outline (die 226.80 x 114.48 um), the same pins and the same
pin order, so the chip's floorplan takes either one without change. The requirements of sections Clocks, Resets,
Power and Shift mode apply to both, the 10 ps limit on the skew between the clock pins and the 12.96 um pitch of
the M8 straps among them.

Each macro has its own views. The released views are those of section Views, in ``views/``. The grade's LEF has
the released pins and outline, and its block-wide obstruction of each layer starts lower at the south edge
(0.037 um from the edge instead of 0.175 um, run g4), so it is committed beside the grade's other views. The
grade's committed views are in ``views/g1250/``, from run g4:

- the LEF (``mistley_tme.lef``)
- the Liberty views at SS and at FF (``mistley_tme_slow.lib``, ``mistley_tme_fast.lib``), written as in section
  Views
- the scan chain order (``mistley_tme_scan_chains.txt``), in the format of section Change 2
- the Vt-mix reports before and after recovery (``vt_mix_g1250.txt``, ``vt_mix_g1250_recovered.txt``)

The GDS, netlist, SPEF and SDC of each macro are written from its own database, and you must take all the views
of one macro together.

You must time each macro against its own clock. The released macro is closed at 941 ps and does not meet 800 ps,
so a chip that runs ``clk`` at 1.25 GHz must take the grade. The grade's Liberty views hold its own port timing,
with 480 ps inside the block for the window, CTU and field ports, 400 ps for the hop results and 880 ps for the AXI
slave. The grade is stitched anew, so its scan chain order is not eco2's, and your pattern generation must read
the chain view of the macro that is placed. The grade's Vt mix and leakage are given in its own Vt-mix reports,
not in section Threshold flavours and leakage. Its IR analysis counts the SRAMs at 5.9 mW for each of the four
larger ones and 3.6 mW for each field SRAM (30.8 mW), the specification's figures scaled by the clock, and its
share of the chip's IR limit is still 3% on each rail.

The grade has not been signed off yet, so until its sign-off passes only the released macro is a hand-off.
