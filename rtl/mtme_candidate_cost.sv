// Candidate vector cost

module mtme_candidate_cost #(
  parameter int ENGINES = 13
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  hop_load,
  input  logic [13:0]           center_x,
  input  logic [13:0]           center_y,
  input  logic [15:0]           tag,
  input  logic                  pass_update,
  input  logic [3:0]            dy_index,
  input  logic                  pass,
  input  logic                  first_pass,
  input  logic                  last_pass,
  input  logic                  pass_load,
  output logic [15*ENGINES-1:0] cost,
  output logic [13:0]           x_base,
  output logic [13:0]           y,
  output logic [15:0]           pass_tag,
  output logic                  best_enable,
  output logic                  edge_enable,
  output logic                  final_pass
);

  logic                  hop_clk;
  logic                  update_clk;
  logic                  load_clk;
  logic [13:0]           center_x_q;
  logic [13:0]           center_y_q;
  logic [15:0]           tag_q;
  logic [14:0]           pass_offset;
  logic [14:0]           row_offset;
  logic [14*ENGINES-1:0] magnitude_x;
  logic [13:0]           magnitude_y;

  mtme_clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (hop_load),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  mtme_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (pass_update),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  mtme_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // Take the hop context
  always_ff @(posedge hop_clk) begin
    center_x_q <= center_x;
    center_y_q <= center_y;
    tag_q <= tag;
  end

  // Magnitude of center plus offset; both signs are formed in parallel to keep one adder deep
  function automatic logic [13:0] magnitude(input logic [13:0] center, input logic [14:0] offset);
    logic [14:0] sum;
    logic [14:0] negated;
    sum = {center[13], center} + offset;
    negated = ~{center[13], center} + (15'd1 - offset);
    return sum[14] ? negated[13:0] : sum[13:0];
  endfunction

  // Offset of engine 0 in this pass, and of this row of candidates
  assign pass_offset = pass ? 15'(ENGINES - 6) : -15'd6;
  assign row_offset = 15'(dy_index) - 15'd4;

  // Form |x| per engine and |y| when the pass starts
  always_ff @(posedge update_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      magnitude_x[14*k +: 14] <= magnitude(center_x_q, pass_offset + 15'(k));
    end
    magnitude_y <= magnitude(center_y_q, row_offset);
  end

  // Hand the pass context to the select side once the previous pass has been compared
  always_ff @(posedge load_clk) begin
    for (int k = 0; k < ENGINES; k++) begin
      cost[15*k +: 15] <= {1'b0, magnitude_x[14*k +: 14]} + {1'b0, magnitude_y};
    end
    x_base <= center_x_q + pass_offset[13:0] - 14'd1;
    y <= center_y_q + row_offset[13:0];
    pass_tag <= tag_q;
    best_enable <= ~first_pass;
    final_pass <= last_pass;
  end

  // Drop the last engine in the second pass, where it would search column +7
  if (ENGINES * 2 > 13 && ENGINES < 13) begin : g_edge
    always_ff @(posedge load_clk) begin
      edge_enable <= ~pass;
    end
  end else begin : g_no_edge
    assign edge_enable = 1'b1;
  end

endmodule
