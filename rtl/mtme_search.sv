// Search datapath

module mtme_search #(
  parameter int ENGINES = 13
) (
  input  logic         clk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         start,
  input  logic         slot,
  input  logic         half,
  input  logic [1:0]   col_offset,
  input  logic         ctu_sel,
  input  logic [3:0]   ctu_block,
  input  logic [13:0]  center_x,
  input  logic [13:0]  center_y,
  input  logic [15:0]  tag,
  output logic         ready,
  output logic         busy_slot_valid,
  output logic         busy_slot,
  output logic         win_rd_en,
  output logic         win_rd_sel,
  output logic [5:0]   win_rd_addr,
  output logic         ctu_rd_en,
  output logic         ctu_rd_sel,
  output logic [7:0]   ctu_rd_addr,
  input  logic [255:0] win_rd_data,
  input  logic [127:0] ctu_rd_data,
  output logic         last_read,
  output logic         done,
  output logic [15:0]  best_sad,
  output logic [13:0]  best_x,
  output logic [13:0]  best_y,
  output logic [15:0]  done_tag
);

  localparam int PASSES = (13 + ENGINES - 1) / ENGINES;
  localparam int GROUPS = (ENGINES + 3) / 4;

  logic                  hop_load;
  logic                  reading;
  logic                  row_first;
  logic                  row_last;
  logic [1:0]            col_offset_q;
  logic [3:0]            dy_index;
  logic                  pass;
  logic                  first_pass;
  logic                  last_pass;
  logic                  pass_update;
  logic [4:1]            valid_stage;
  logic [4:1]            first_stage;
  logic [5:1]            last_stage;
  logic                  array_enable;
  logic [16*ENGINES-1:0] sad;
  logic [15*ENGINES-1:0] cost;
  logic [13:0]           x_base;
  logic [13:0]           y;
  logic [15:0]           pass_tag;
  logic                  best_enable;
  logic                  edge_enable;
  logic                  final_pass;

  mtme_read_sequencer #(
    .PASSES (PASSES)
  ) u_sequencer (
    .clk          (clk),
    .rst_n_q      (rst_n_q),
    .start        (start),
    .slot         (slot),
    .half         (half),
    .col_offset   (col_offset),
    .ctu_sel      (ctu_sel),
    .ctu_block    (ctu_block),
    .ready        (ready),
    .hop_load     (hop_load),
    .reading      (reading),
    .win_rd_sel   (win_rd_sel),
    .win_rd_addr  (win_rd_addr),
    .ctu_rd_sel   (ctu_rd_sel),
    .ctu_rd_addr  (ctu_rd_addr),
    .last_read    (last_read),
    .row_first    (row_first),
    .row_last     (row_last),
    .col_offset_q (col_offset_q),
    .dy_index     (dy_index),
    .pass         (pass),
    .first_pass   (first_pass),
    .last_pass    (last_pass),
    .pass_update  (pass_update)
  );

  assign busy_slot_valid = reading;
  assign busy_slot = win_rd_sel;
  assign win_rd_en = reading;
  assign ctu_rd_en = reading;

  // Follow each row through SRAM, align, difference, compress and accumulate
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:1], reading};
      first_stage <= {first_stage[3:1], row_first};
      last_stage <= {last_stage[4:1], row_last};
    end
  end

  // Run the array clock only while a row is in flight
  assign array_enable = reading | (|valid_stage);

  // Engine groups, each with its own copy of both rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * ENGINES / GROUPS;
    localparam int COUNT = (g + 1) * ENGINES / GROUPS - FIRST;

    logic                    group_clk;
    logic [8*(COUNT+15)-1:0] reference_row;
    logic [127:0]            current_row;

    mtme_clock_gate u_gate (
      .clk         (clk),
      .enable      (array_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    mtme_row_aligner #(
      .ENGINES (ENGINES),
      .PASSES  (PASSES),
      .BASE    (FIRST),
      .PIXELS  (COUNT + 15)
    ) u_aligner (
      .clk        (group_clk),
      .col_offset (col_offset_q),
      .pass       (pass),
      .row_in     (win_rd_data),
      .row_out    (reference_row)
    );

    always_ff @(posedge group_clk) begin
      current_row <= ctu_rd_data;
    end

    for (genvar m = 0; m < COUNT; m++) begin : g_engine
      mtme_sad_engine u_engine (
        .clk              (group_clk),
        .clear            (first_stage[4]),
        .reference_pixels (reference_row[8*m +: 128]),
        .current_pixels   (current_row),
        .sad              (sad[16*(FIRST+m) +: 16])
      );
    end
  end

  mtme_candidate_cost #(
    .ENGINES (ENGINES)
  ) u_cost (
    .clk         (clk),
    .scan_en     (scan_en),
    .hop_load    (hop_load),
    .center_x    (center_x),
    .center_y    (center_y),
    .tag         (tag),
    .pass_update (pass_update),
    .dy_index    (dy_index),
    .pass        (pass),
    .first_pass  (first_pass),
    .last_pass   (last_pass),
    .pass_load   (first_stage[4]),
    .cost        (cost),
    .x_base      (x_base),
    .y           (y),
    .pass_tag    (pass_tag),
    .best_enable (best_enable),
    .edge_enable (edge_enable),
    .final_pass  (final_pass)
  );

  mtme_best_select #(
    .ENGINES (ENGINES)
  ) u_select (
    .clk         (clk),
    .rst_n_q     (rst_n_q),
    .scan_en     (scan_en),
    .select      (last_stage[5]),
    .sad         (sad),
    .cost        (cost),
    .best_enable (best_enable),
    .edge_enable (edge_enable),
    .x_base      (x_base),
    .y           (y),
    .pass_tag    (pass_tag),
    .final_pass  (final_pass),
    .done        (done),
    .best_sad    (best_sad),
    .best_x      (best_x),
    .best_y      (best_y),
    .done_tag    (done_tag)
  );

endmodule
