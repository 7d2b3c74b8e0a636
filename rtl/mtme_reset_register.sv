// Reset pin register

module mtme_reset_register (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n_q
);

  // Both resets are synchronous to their clock, so one flop is enough
  always_ff @(posedge clk) begin
    rst_n_q <= rst_pin_n;
  end

endmodule
