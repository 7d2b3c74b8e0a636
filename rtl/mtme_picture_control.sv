// Picture start, parameters and counters

module mtme_picture_control (
  input  logic        clk,
  input  logic        core_rst_n_q,
  input  logic        axi_rst_n_q,
  input  logic        start_toggle,
  input  logic [4:0]  reg_target_dist,
  input  logic [15:0] reg_sad_threshold,
  input  logic [4:0]  reg_width_ctus,
  input  logic [7:0]  reg_height_blocks,
  input  logic [5:0]  reg_start_row,
  input  logic        picture_done,
  input  logic        hop_sent,
  input  logic        block_retired,
  input  logic        fallback_started,
  input  logic [3:0]  turnaround_sample,
  input  logic        turnaround_sample_valid,
  output logic        picture_start,
  output logic        picture_active,
  output logic [4:0]  target_dist,
  output logic [15:0] sad_threshold,
  output logic [4:0]  width_ctus,
  output logic [7:0]  height_blocks,
  output logic [5:0]  start_row,
  output logic        param_error,
  output logic [3:0]  turnaround_max,
  output logic [31:0] hop_count,
  output logic [31:0] block_count,
  output logic [31:0] fallback_count
);

  localparam int TURNAROUND_LIMIT = 11;

  logic       start_seen;
  logic [1:0] settle_count;
  logic       start_event;
  logic       target_valid;
  logic       size_valid;
  logic       row_valid;
  logic       params_valid;
  logic       start_taken;
  logic       start_accepted;

  // Follow the toggle every cycle
  // start_seen has no reset because it must track start_toggle through either reset.
  always_ff @(posedge clk) begin
    start_seen <= start_toggle;
  end

  // Hold off start events until both domains have left reset for two cycles
  always_ff @(posedge clk) begin
    if (!core_rst_n_q | !axi_rst_n_q) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign start_event = (start_toggle ^ start_seen) & core_rst_n_q & axi_rst_n_q & (settle_count == 2'd0);

  // Check the picture parameters
  assign target_valid = (reg_target_dist != 5'd0) & ($signed(reg_target_dist) >= -5'sd8) & ($signed(reg_target_dist) <= 5'sd8);
  assign size_valid = (reg_width_ctus != 5'd0) & (reg_width_ctus <= 5'd30) & (reg_height_blocks != 8'd0) & (reg_height_blocks <= 8'd136);
  assign row_valid = {reg_start_row, 2'b00} < reg_height_blocks;
  assign params_valid = target_valid & size_valid & row_valid;

  // Ignore a start while a picture is in progress
  assign start_taken = start_event & !picture_active;
  assign start_accepted = start_taken & params_valid;

  // Run the picture
  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      picture_start <= 1'b0;
      picture_active <= 1'b0;
      param_error <= 1'b0;
    end else begin
      picture_start <= start_accepted;
      if (start_accepted) begin
        picture_active <= 1'b1;
      end else if (picture_done) begin
        picture_active <= 1'b0;
      end
      if (start_taken) begin
        param_error <= !params_valid;
      end
    end
  end

  // Copy the parameters at the start
  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      target_dist <= '0;
      sad_threshold <= '0;
      width_ctus <= '0;
      height_blocks <= '0;
      start_row <= '0;
    end else if (start_accepted) begin
      target_dist <= reg_target_dist;
      sad_threshold <= reg_sad_threshold;
      width_ctus <= reg_width_ctus;
      height_blocks <= reg_height_blocks;
      start_row <= reg_start_row;
    end
  end

  // Count results, blocks and fallback hops
  always_ff @(posedge clk) begin
    if (!core_rst_n_q | start_accepted) begin
      hop_count <= '0;
      block_count <= '0;
      fallback_count <= '0;
    end else begin
      if (hop_sent) begin
        hop_count <= hop_count + 32'd1;
      end
      if (block_retired) begin
        block_count <= block_count + 32'd1;
      end
      if (fallback_started) begin
        fallback_count <= fallback_count + 32'd1;
      end
    end
  end

  // Keep the largest turnaround
  always_ff @(posedge clk) begin
    if (!core_rst_n_q | start_accepted) begin
      turnaround_max <= '0;
    end else if (turnaround_sample_valid & (turnaround_sample > turnaround_max)) begin
      turnaround_max <= turnaround_sample;
    end
  end

  // Check the turnaround bound
  turnaround_bound: assert property (@(posedge clk) !(core_rst_n_q & turnaround_sample_valid) || (turnaround_sample <= 4'(TURNAROUND_LIMIT)));

endmodule
