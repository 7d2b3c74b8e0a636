// Input port skid buffer

module mtme_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n_q,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_accept;
  logic             out_free;

  // Ready comes from the skid register, so a beat in flight always has room
  assign in_ready = !skid_valid & rst_n_q;
  assign in_accept = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;

  // Track both entries
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_accept;
      skid_valid <= 1'b0;
    end else if (in_accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Capture the pins while the skid entry is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Load the output entry, oldest beat first
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
