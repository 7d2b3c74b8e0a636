Run p3: placement after the request-path change
===============================================

Run p3 is synthesis through detailed placement of commit 2b38a7b with the flow's placement settings of that
commit, timed at SS with 5% OCV, the specification's uncertainty, ideal clocks and placement parasitics. SRAM
timing rests on typical-only views with a 10% derate, so its figures are estimates.

Cause and fix
-------------

Run p2 missed the -47 ps aim by 12 ps on six endpoints, ``win_req_data[24]`` to ``[29]``. The path started at
``win_req_ready``, which arrives 376 ps into the cycle, and ran through the chain sequencer's request y adder,
because synthesis had folded the port register's load enable into the adder's logic. The window corner of the
next hop is now added when the hop's new center is loaded, into a register for each slot, so the port register
takes its data from registers and ``win_req_ready`` only enables it. The bench still passes with a turnaround of
9 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - p2
     - p3
   * - setup WNS at SS
     - -59 ps
     - +26 ps
   * - setup TNS at SS
     - -262 ps
     - 0
   * - hold, worst reported path (FF, ideal clocks)
     - met
     - +17.8 ps
   * - standard cells (without taps)
     - 39,294
     - 39,442
   * - standard-cell area
     - 6,045 um2
     - 6,085 um2
   * - utilization at floorplan
     - 53.46%
     - 53.41%
   * - core
     - 224.10 x 112.05 um
     - 224.64 x 112.32 um
   * - RVT / LVT / SLVT
     - 85.0 / 7.0 / 7.9%
     - 77.5 / 7.2 / 15.3%

The worst setup path of p3 crosses from ``axi_clk`` to ``clk``::

    Startpoint: u_axi_regs.reg_height_blocks[2]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by axi_clk)
    Endpoint: u_picture_control.block_count[5]$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
                            -38.00  903.00   inter-clock uncertainty
                                    834.64   data arrival time
                                     26.16   slack (MET)

The floorplan check passes its floorplan, pin, tap, layer and scan-register items on p3. Its chain items fail,
because this run has no stitched chains yet.

Not checked
-----------

No clock tree, routing or sign-off timing was run on p3. The share of SLVT rose from 7.9% to 15.3%, which is
still inside the specification's cap of 32%.
