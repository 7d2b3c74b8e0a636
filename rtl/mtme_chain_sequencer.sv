// Chain sequencer

module mtme_chain_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // picture
  input  logic        picture_start,
  input  logic [4:0]  target_dist,
  input  logic [15:0] sad_threshold,
  output logic        picture_begin,
  output logic        picture_done,
  output logic        block_retired,
  output logic        retired_ctu_sel,
  output logic        fallback_started,
  output logic [3:0]  turnaround_sample,
  output logic        turnaround_sample_valid,

  // next block
  input  logic        block_valid,
  input  logic        block_ctu_sel,
  input  logic [3:0]  block_number,
  input  logic [10:0] block_x,
  input  logic [11:0] block_y,
  input  logic [8:0]  block_index,
  input  logic        block_last,
  output logic        block_admit,

  // field entry and fallback center
  input  logic        entry_valid,
  input  logic        scaler_ready,
  input  logic        scaler_done,
  input  logic [13:0] scaler_center_x,
  input  logic [13:0] scaler_center_y,

  // window buffers
  input  logic        window_complete,
  input  logic        window_slot,

  // request port
  output logic        hop_request_valid,
  output logic [47:0] hop_request_data,
  input  logic        hop_request_taken,
  output logic        admit_request_valid,
  output logic [47:0] admit_request_data,
  input  logic        admit_request_taken,
  input  logic        request_blocked,

  // result queue
  output logic        result_reserve,
  input  logic        result_reserve_ok,
  output logic        result_push,
  output logic [63:0] result_data,
  input  logic        results_empty,

  // search datapath
  input  logic        search_ready,
  input  logic        search_last_read,
  input  logic        search_done,
  input  logic [15:0] search_best_sad,
  input  logic [13:0] search_best_x,
  input  logic [13:0] search_best_y,
  input  logic [15:0] search_done_tag,
  output logic        search_start,
  output logic        search_slot,
  output logic        search_half,
  output logic [1:0]  search_col_offset,
  output logic        search_ctu_sel,
  output logic [3:0]  search_ctu_block,
  output logic [13:0] search_center_x,
  output logic [13:0] search_center_y,
  output logic [15:0] search_tag
);

  localparam logic [3:0] TURNAROUND_LIMIT = 4'd11;

  // Slot state
  logic [1:0]  occupied;
  logic [1:0]  request_pending;
  logic [1:0]  window_ready;
  logic [1:0]  fallback_phase;
  logic [1:0]  fallback_valid;
  logic [1:0]  half;
  logic [1:0]  ctu_sel;
  logic [1:0]  measuring;
  logic [3:0]  hop [2];
  logic [3:0]  slot_block [2];
  logic [8:0]  slot_index [2];
  logic [14:0] origin_x [2];
  logic [14:0] origin_y [2];
  logic [1:0][10:0] origin_column;
  logic [1:0][10:0] origin_row;
  logic [13:0] center_x [2];
  logic [13:0] center_y [2];
  logic [13:0] fallback_x [2];
  logic [13:0] fallback_y [2];
  logic [14:0] request_left_q [2];
  logic [14:0] request_top_q [2];
  logic [1:0]  col_offset [2];
  logic [3:0]  turnaround_count [2];

  // Picture and datapath state
  logic        admitting;
  logic        in_picture;
  logic        last_slot;
  logic        reading_slot;
  logic        scaler_slot;

  logic        admit_slot;
  logic [4:0]  target_negated;
  logic [3:0]  target_magnitude;
  logic [4:0]  first_distance;

  logic [1:0]  first_hop;
  logic [1:0]  hop_pending;
  logic [1:0]  admit_pending;
  logic        hop_request_slot;
  logic        admit_request_slot;
  logic [14:0] request_left;
  logic [14:0] request_top;
  logic [4:0]  hop_negated;
  logic [4:0]  request_distance;
  logic [3:0]  sample_count;

  logic [1:0]  candidate;
  logic        pick;

  logic        done_slot;
  logic signed [13:0] best_x;
  logic signed [13:0] best_y;
  logic        threshold_fail;
  logic        range_fail;
  logic        in_fallback;
  logic        chain_fail;
  logic        final_chain_hop;
  logic        block_finished;
  logic [1:0]  result_kind;

  // Decode the target distance
  assign target_negated = -target_dist;
  assign target_magnitude = target_dist[4] ? target_negated[3:0] : target_dist[3:0];
  assign first_distance = target_dist[4] ? 5'h1F : 5'h01;

  // Admit into the lower free slot
  assign admit_slot = occupied[0];
  assign block_admit = admitting && !(occupied[0] && occupied[1]) && block_valid && entry_valid && scaler_ready;

  // Split pending requests into hop requests and first requests
  for (genvar s = 0; s < 2; s++) begin : g_request_class
    assign first_hop[s] = (hop[s] == 4'd1) && !fallback_phase[s];
    assign hop_pending[s] = request_pending[s] && !first_hop[s];
    assign admit_pending[s] = request_pending[s] && first_hop[s];
  end

  assign hop_request_slot = !hop_pending[0];
  assign admit_request_slot = !admit_pending[0];
  assign hop_request_valid = hop_pending[0] || hop_pending[1];
  assign admit_request_valid = admit_pending[0] || admit_pending[1];

  // Select the window corner of the next hop
  assign request_left = request_left_q[hop_request_slot];
  assign request_top = request_top_q[hop_request_slot];
  assign hop_negated = -{1'b0, hop[hop_request_slot]};
  assign request_distance = fallback_phase[hop_request_slot] ? target_dist : (target_dist[4] ? hop_negated : {1'b0, hop[hop_request_slot]});

  assign hop_request_data = {
    2'b00,
    slot_index[hop_request_slot],
    hop_request_slot,
    !half[hop_request_slot],
    request_distance,
    request_top,
    request_left[14:2],
    2'b00
  };

  // Center the first hop on the zero vector
  assign admit_request_data = {
    2'b00,
    slot_index[admit_request_slot],
    admit_request_slot,
    1'b1,
    first_distance,
    origin_y[admit_request_slot],
    origin_x[admit_request_slot][14:2],
    2'b00
  };

  // Start a hop, alternating when both slots have a window
  for (genvar s = 0; s < 2; s++) begin : g_candidate
    assign candidate[s] = window_ready[s] && fallback_valid[s];
  end

  assign pick = (candidate[0] && candidate[1]) ? !last_slot : candidate[1];
  assign search_start = search_ready && (candidate[0] || candidate[1]) && result_reserve_ok;
  assign result_reserve = search_start;

  assign search_slot = pick;
  assign search_half = half[pick];
  assign search_col_offset = col_offset[pick];
  assign search_ctu_sel = ctu_sel[pick];
  assign search_ctu_block = slot_block[pick];
  assign search_center_x = center_x[pick];
  assign search_center_y = center_y[pick];
  assign search_tag = {15'd0, pick};

  // Judge the finished hop
  assign done_slot = search_done_tag[0];
  assign best_x = search_best_x;
  assign best_y = search_best_y;
  assign threshold_fail = search_best_sad > sad_threshold;
  assign range_fail = (best_x > 14'sd32) || (best_x < -14'sd32) || (best_y > 14'sd16) || (best_y < -14'sd16);
  assign in_fallback = fallback_phase[done_slot];
  assign chain_fail = !in_fallback && (threshold_fail || range_fail);
  assign final_chain_hop = hop[done_slot] == target_magnitude;
  assign block_finished = in_fallback || (!chain_fail && final_chain_hop);

  always_comb begin
    if (in_fallback) begin
      result_kind = 2'd3;
    end else if (threshold_fail) begin
      result_kind = 2'd1;
    end else if (range_fail) begin
      result_kind = 2'd2;
    end else begin
      result_kind = 2'd0;
    end
  end

  assign result_push = search_done;
  assign result_data = {
    block_finished,
    result_kind,
    hop[done_slot],
    slot_index[done_slot],
    search_best_sad,
    search_best_y,
    2'b00,
    search_best_x,
    2'b00
  };

  // Per-slot control
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic admit_here;
    logic done_here;
    logic taken_here;

    assign admit_here = block_admit && (admit_slot == s);
    assign done_here = search_done && (done_slot == s);
    assign taken_here = (hop_request_taken && (hop_request_slot == s)) || (admit_request_taken && (admit_request_slot == s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[s] <= 1'b0;
        request_pending[s] <= 1'b0;
        window_ready[s] <= 1'b0;
        fallback_phase[s] <= 1'b0;
        fallback_valid[s] <= 1'b0;
        half[s] <= 1'b0;
        hop[s] <= 4'd0;
      end else begin
        if (admit_here) begin
          occupied[s] <= 1'b1;
          request_pending[s] <= 1'b1;
          fallback_phase[s] <= 1'b0;
          fallback_valid[s] <= 1'b0;
          hop[s] <= 4'd1;
        end else if (done_here && block_finished) begin
          occupied[s] <= 1'b0;
        end else if (done_here) begin
          request_pending[s] <= 1'b1;
          hop[s] <= hop[s] + 4'd1;
          if (chain_fail) begin
            fallback_phase[s] <= 1'b1;
          end
        end else if (taken_here) begin
          request_pending[s] <= 1'b0;
          half[s] <= !half[s] || first_hop[s];
        end
        if (window_complete && (window_slot == s)) begin
          window_ready[s] <= 1'b1;
        end else if (search_start && (pick == s)) begin
          window_ready[s] <= 1'b0;
        end
        if (scaler_done && (scaler_slot == s)) begin
          fallback_valid[s] <= 1'b1;
        end
      end
    end

    // Block description
    always_ff @(posedge clk) begin
      if (admit_here) begin
        ctu_sel[s] <= block_ctu_sel;
        slot_block[s] <= block_number;
        slot_index[s] <= block_index;
        origin_column[s] <= {4'b0000, block_x[10:4]} - 11'd1;
        origin_row[s] <= {3'b000, block_y[11:4]} - 11'd1;
      end
    end

    // Keep the low four bits as constants, because blocks lie on the 16-pel grid
    assign origin_x[s] = {origin_column[s], 4'b1010};
    assign origin_y[s] = {origin_row[s], 4'b1100};

    // Hop center
    always_ff @(posedge clk) begin
      if (admit_here) begin
        center_x[s] <= 14'd0;
        center_y[s] <= 14'd0;
      end else if (done_here && chain_fail) begin
        center_x[s] <= fallback_x[s];
        center_y[s] <= fallback_y[s];
      end else if (done_here) begin
        center_x[s] <= search_best_x;
        center_y[s] <= search_best_y;
      end
    end

    // Add the new center to the origin while the center is loaded
    // The window request then leaves from registers, because win_req_ready arrives late and only enables the port.
    always_ff @(posedge clk) begin
      if (done_here && chain_fail) begin
        request_left_q[s] <= origin_x[s] + {fallback_x[s][13], fallback_x[s]};
        request_top_q[s] <= origin_y[s] + {fallback_y[s][13], fallback_y[s]};
      end else if (done_here) begin
        request_left_q[s] <= origin_x[s] + {search_best_x[13], search_best_x};
        request_top_q[s] <= origin_y[s] + {search_best_y[13], search_best_y};
      end
    end

    always_ff @(posedge clk) begin
      if (hop_request_taken && (hop_request_slot == s)) begin
        col_offset[s] <= request_left[1:0];
      end else if (admit_request_taken && (admit_request_slot == s)) begin
        col_offset[s] <= origin_x[s][1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (scaler_done && (scaler_slot == s)) begin
        fallback_x[s] <= scaler_center_x;
        fallback_y[s] <= scaler_center_y;
      end
    end

    // Turnaround, counted from the last window read to the next request at the port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        measuring[s] <= 1'b0;
        turnaround_count[s] <= 4'd0;
      end else if (search_last_read && (reading_slot == s)) begin
        measuring[s] <= 1'b1;
        turnaround_count[s] <= request_blocked ? 4'd0 : 4'd1;
      end else if (measuring[s]) begin
        if (taken_here || (done_here && block_finished)) begin
          measuring[s] <= 1'b0;
        end else if (!request_blocked && (turnaround_count[s] != 4'd15)) begin
          turnaround_count[s] <= turnaround_count[s] + 4'd1;
        end
      end
    end
  end

  // Include the cycle that loads the port, saturating at 15
  assign sample_count = (turnaround_count[hop_request_slot] == 4'd15) ? 4'd15 : turnaround_count[hop_request_slot] + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround_sample_valid <= 1'b0;
    end else begin
      turnaround_sample_valid <= hop_request_taken && measuring[hop_request_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (hop_request_taken) begin
      turnaround_sample <= sample_count;
    end
  end

  turnaround_bound: assert property (@(posedge clk) !(rst_n && turnaround_sample_valid) || (turnaround_sample <= TURNAROUND_LIMIT));

  // Picture progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_begin <= 1'b0;
      picture_done <= 1'b0;
      admitting <= 1'b0;
      in_picture <= 1'b0;
    end else begin
      picture_begin <= picture_start;
      picture_done <= 1'b0;
      if (picture_begin) begin
        admitting <= 1'b1;
        in_picture <= 1'b1;
      end else if (block_admit && block_last) begin
        admitting <= 1'b0;
      end else if (in_picture && !admitting && (occupied == 2'b00) && results_empty) begin
        in_picture <= 1'b0;
        picture_done <= 1'b1;
      end
    end
  end

  // Retirement and fallback events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_retired <= 1'b0;
      fallback_started <= 1'b0;
    end else begin
      block_retired <= search_done && block_finished;
      fallback_started <= search_done && chain_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (search_done) begin
      retired_ctu_sel <= ctu_sel[done_slot];
    end
  end

  // Datapath and scaler ownership
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slot <= 1'b1;
      reading_slot <= 1'b0;
      scaler_slot <= 1'b0;
    end else begin
      if (search_start) begin
        last_slot <= pick;
        reading_slot <= pick;
      end
      if (block_admit) begin
        scaler_slot <= admit_slot;
      end
    end
  end

endmodule
