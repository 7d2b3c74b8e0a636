// Change 1 patch: STATUS.start_ignored

// Every net that is not declared as a wire below must exist in the routed recovered database. The register's CLK
// names its clock port, and eco/eco1.tcl joins it to a leaf net of that tree and stitches SE and SI into a chain.
// An instance that exists already keeps its master, and only the pins listed move.
module eco1_patch (
  input _01852_,  // u_picture_control.settle_count[1], inverted
  input _01853_,  // u_picture_control.settle_count[0], inverted
  input _26838_,  // both domains out of reset
  input _26839_,  // start toggle differs from its core copy
  input _01985_,  // u_picture_control.picture_active, inverted
  input \u_axi_regs.core_reset ,  // core reset, active high
  input _26625_,  // read address is not STATUS
  input net4692,  // read address accepted, the copy that s_axi_rdata[3] takes
  input _07209_,  // next state of s_axi_rdata[3] in release 1.1
  input clk
);

  wire eco1_reset_ok;
  wire eco1_core_reset;
  wire eco1_start_event;
  wire eco1_start_event_n;
  wire eco1_next_n;
  wire eco1_next;
  wire eco1_start_ignored_n;
  wire eco1_status_ignored;
  wire eco1_rdata3_next;

  // Load the two reset nets, which have 19.6 and 39.5 ps of setup slack, through buffers of their own
  BUFx2_ASAP7_75t_SRAM eco1_reset_ok_buffer (.A(_26838_), .Y(eco1_reset_ok));
  BUFx2_ASAP7_75t_SRAM eco1_core_reset_buffer (.A(\u_axi_regs.core_reset ), .Y(eco1_core_reset));

  // Start event, as the picture start decides it
  AND4x1_ASAP7_75t_SRAM eco1_event (.A(_01852_), .B(_01853_), .C(eco1_reset_ok), .D(_26839_), .Y(eco1_start_event));
  INVx1_ASAP7_75t_SRAM eco1_event_inv (.A(eco1_start_event), .Y(eco1_start_event_n));

  // Take picture_active at a start event, else hold; clear on a core reset
  AO22x1_ASAP7_75t_SRAM eco1_select (.A1(eco1_start_event), .A2(_01985_), .B1(eco1_start_event_n),
    .B2(eco1_start_ignored_n), .Y(eco1_next_n));
  NOR2x1_ASAP7_75t_SRAM eco1_reset (.A(eco1_next_n), .B(eco1_core_reset), .Y(eco1_next));
  SDFHx1_ASAP7_75t_SRAM \u_picture_control.start_ignored$_SDFFE_PN0P_ (.CLK(clk), .D(eco1_next),
    .QN(eco1_start_ignored_n));

  // Return the bit as STATUS[3]
  NOR2x1_ASAP7_75t_SRAM eco1_status (.A(_26625_), .B(eco1_start_ignored_n), .Y(eco1_status_ignored));
  AO21x1_ASAP7_75t_SRAM eco1_rdata3 (.A1(net4692), .A2(eco1_status_ignored), .B(_07209_), .Y(eco1_rdata3_next));
  SDFHx1_ASAP7_75t_R \u_axi_regs.s_axi_rdata\[3\]$_SDFFE_PN0P_ (.D(eco1_rdata3_next));

endmodule
