// Change 1 patch that taps a missing net

// Synthesis folds the start event of the picture start into the accepted-start logic, so the routed database has
// no net of that name. eco/eco1.tcl must refuse this patch before it changes anything.
module eco1_bad_patch (
  input \u_picture_control.start_event ,
  input _01985_
);

  wire eco1_start_ignored_set;

  AND2x2_ASAP7_75t_SRAM eco1_set (.A(\u_picture_control.start_event ), .B(_01985_), .Y(eco1_start_ignored_set));

endmodule
