// Best candidate select

module mtme_best_select #(
  parameter int ENGINES = 13
) (
  input  logic                  clk,
  input  logic                  rst_n_q,
  input  logic                  scan_en,
  input  logic                  select,
  input  logic [16*ENGINES-1:0] sad,
  input  logic [15*ENGINES-1:0] cost,
  input  logic                  best_enable,
  input  logic                  edge_enable,
  input  logic [13:0]           x_base,
  input  logic [13:0]           y,
  input  logic [15:0]           pass_tag,
  input  logic                  final_pass,
  output logic                  done,
  output logic [15:0]           best_sad,
  output logic [13:0]           best_x,
  output logic [13:0]           best_y,
  output logic [15:0]           done_tag
);

  localparam int CANDIDATES = ENGINES + 1;
  localparam int GROUPS = 4;
  localparam int KEY_BITS = 31;

  logic                           group_clk;
  logic                           best_clk;
  logic                           reduced;
  logic [14:0]                    best_cost;
  logic [KEY_BITS*CANDIDATES-1:0] candidate_key;
  logic [CANDIDATES-1:0]          candidate_valid;
  logic [KEY_BITS*GROUPS-1:0]     group_key;
  logic [4*GROUPS-1:0]            group_id;
  logic [13:0]                    x_base_q;
  logic [13:0]                    y_q;
  logic                           final_q;
  logic [GROUPS-1:0]              final_winner;
  logic [14*GROUPS-1:0]           group_x;
  logic [14*GROUPS-1:0]           group_y;
  logic [KEY_BITS-1:0]            next_key;
  logic [13:0]                    next_x;
  logic [13:0]                    next_y;

  mtme_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  mtme_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (reduced),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // Order candidates by raster: the running best comes from earlier rows, then the engines
  always_comb begin
    candidate_key[KEY_BITS-1:0] = {best_sad, best_cost};
    for (int k = 0; k < ENGINES; k++) begin
      candidate_key[KEY_BITS*(k+1) +: KEY_BITS] = {sad[16*k +: 16], cost[15*k +: 15]};
    end
  end

  // Leave the running best out of the first pass of a hop
  assign candidate_valid = {edge_enable, {(ENGINES-1){1'b1}}, best_enable};

  // Reduce each group of candidates to its best
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * CANDIDATES / GROUPS;
    localparam int COUNT = (g + 1) * CANDIDATES / GROUPS - LOW;

    logic [COUNT-1:0]    valid;
    logic [COUNT-1:0]    winner;
    logic [KEY_BITS-1:0] key;
    logic [3:0]          id;

    assign valid = candidate_valid[LOW +: COUNT];

    mtme_min_select #(
      .COUNT (COUNT),
      .WIDTH (KEY_BITS)
    ) u_min (
      .keys   (candidate_key[KEY_BITS*LOW +: KEY_BITS*COUNT]),
      .valid  (valid),
      .winner (winner)
    );

    always_comb begin
      key = '0;
      id = '0;
      for (int i = 0; i < COUNT; i++) begin
        key = key | ({KEY_BITS{winner[i]}} & candidate_key[KEY_BITS*(LOW+i) +: KEY_BITS]);
        id = id | ({4{winner[i]}} & 4'(LOW + i));
      end
    end

    always_ff @(posedge group_clk) begin
      group_key[KEY_BITS*g +: KEY_BITS] <= key;
      group_id[4*g +: 4] <= id;
    end

    // Rebuild the group winner's vector beside the final compare
    if (g == 0) begin : g_first_vector
      assign group_x[13:0] = (group_id[3:0] == 4'd0) ? best_x : x_base_q + 14'(group_id[3:0]);
      assign group_y[13:0] = (group_id[3:0] == 4'd0) ? best_y : y_q;
    end else begin : g_other_vector
      assign group_x[14*g +: 14] = x_base_q + 14'(group_id[4*g +: 4]);
      assign group_y[14*g +: 14] = y_q;
    end
  end

  // Hold the pass context for the second stage
  always_ff @(posedge group_clk) begin
    x_base_q <= x_base;
    y_q <= y;
    done_tag <= pass_tag;
    final_q <= final_pass;
  end

  // Reduce the four groups to the best of the hop so far
  mtme_min_select #(
    .COUNT (GROUPS),
    .WIDTH (KEY_BITS)
  ) u_final (
    .keys   (group_key),
    .valid  ('1),
    .winner (final_winner)
  );

  always_comb begin
    next_key = '0;
    next_x = '0;
    next_y = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_key = next_key | ({KEY_BITS{final_winner[g]}} & group_key[KEY_BITS*g +: KEY_BITS]);
      next_x = next_x | ({14{final_winner[g]}} & group_x[14*g +: 14]);
      next_y = next_y | ({14{final_winner[g]}} & group_y[14*g +: 14]);
    end
  end

  always_ff @(posedge best_clk) begin
    {best_sad, best_cost} <= next_key;
    best_x <= next_x;
    best_y <= next_y;
  end

  // Flag the stages
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reduced <= 1'b0;
      done <= 1'b0;
    end else begin
      reduced <= select;
      done <= reduced & final_q;
    end
  end

endmodule
