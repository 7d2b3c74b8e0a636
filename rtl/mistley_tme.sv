// Mistley-TME top

module mistley_tme #(
  parameter int ENGINES = 13
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [255:0] win_row_data,
  input  logic         win_row_valid,
  output logic         win_row_ready,
  output logic [47:0]  win_req_data,
  output logic         win_req_valid,
  input  logic         win_req_ready,
  input  logic [127:0] ctu_data,
  input  logic         ctu_valid,
  output logic         ctu_ready,
  input  logic [63:0]  fld_data,
  input  logic         fld_valid,
  output logic         fld_ready,
  output logic [63:0]  hop_data,
  output logic         hop_valid,
  input  logic         hop_ready,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // Resets
  logic         core_rst_n_q;
  logic         axi_rst_n_q;

  // Register levels
  logic         start_toggle;
  logic [4:0]   reg_target_dist;
  logic [15:0]  reg_sad_threshold;
  logic [4:0]   reg_width_ctus;
  logic [7:0]   reg_height_blocks;
  logic [5:0]   reg_start_row;

  // Picture control
  logic         picture_start;
  logic         picture_active;
  logic         picture_begin;
  logic         picture_done;
  logic [4:0]   target_dist;
  logic [15:0]  sad_threshold;
  logic [4:0]   width_ctus;
  logic [7:0]   height_blocks;
  logic [5:0]   start_row;
  logic         param_error;
  logic [3:0]   turnaround_max;
  logic [31:0]  hop_count;
  logic [31:0]  block_count;
  logic [31:0]  fallback_count;
  logic         hop_sent;
  logic         block_retired;
  logic         retired_ctu_sel;
  logic         fallback_started;
  logic [3:0]   turnaround_sample;
  logic         turnaround_sample_valid;
  logic [13:0]  picture_blocks;

  // Input ports
  logic         row_skid_ready;
  logic [255:0] row_data;
  logic         row_valid;
  logic         row_ready;
  logic         ctu_skid_ready;
  logic         ctu_accept;
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_ready;
  logic         fld_skid_ready;
  logic         fld_accept;
  logic [63:0]  field_data;
  logic         field_valid;
  logic         field_ready;

  // Window buffers
  logic         window_complete;
  logic         window_slot;
  logic [1:0]   window_enable;
  logic [1:0]   window_write;
  logic [5:0]   window0_address;
  logic [5:0]   window1_address;
  logic [255:0] window_write_data;
  logic [255:0] window0_read_data;
  logic [255:0] window1_read_data;

  // CTU buffers
  logic [1:0]   ctu_enable;
  logic [1:0]   ctu_write;
  logic [7:0]   ctu0_address;
  logic [7:0]   ctu1_address;
  logic [127:0] ctu_write_data;
  logic [127:0] ctu0_read_data;
  logic [127:0] ctu1_read_data;

  // Field ring
  logic [1:0]   field_enable;
  logic [1:0]   field_write;
  logic [7:0]   field0_address;
  logic [7:0]   field1_address;
  logic [63:0]  field_write_data;
  logic [63:0]  field0_read_data;
  logic [63:0]  field1_read_data;

  // Next block
  logic         block_valid;
  logic         block_ctu_sel;
  logic [3:0]   block_number;
  logic [10:0]  block_x;
  logic [11:0]  block_y;
  logic [8:0]   block_index;
  logic         block_last;
  logic         block_admit;
  logic         entry_valid;
  logic [37:0]  entry_data;

  // Fallback scaler
  logic         scaler_ready;
  logic         scaler_done;
  logic [13:0]  scaler_center_x;
  logic [13:0]  scaler_center_y;

  // Requests and results
  logic         hop_request_valid;
  logic [47:0]  hop_request_data;
  logic         hop_request_taken;
  logic         admit_request_valid;
  logic [47:0]  admit_request_data;
  logic         admit_request_taken;
  logic         request_blocked;
  logic         request_loaded;
  logic [1:0]   request_buffer;
  logic         result_reserve;
  logic         result_reserve_ok;
  logic         result_push;
  logic [63:0]  result_data;
  logic         results_empty;

  // Search datapath
  logic         search_start;
  logic         search_slot;
  logic         search_half;
  logic [1:0]   search_col_offset;
  logic         search_ctu_sel;
  logic [3:0]   search_ctu_block;
  logic [13:0]  search_center_x;
  logic [13:0]  search_center_y;
  logic [15:0]  search_tag;
  logic         search_ready;
  logic         busy_slot_valid;
  logic         busy_slot;
  logic         win_rd_en;
  logic         win_rd_sel;
  logic [5:0]   win_rd_addr;
  logic         ctu_rd_en;
  logic         ctu_rd_sel;
  logic [7:0]   ctu_rd_addr;
  logic [255:0] win_rd_data;
  logic [127:0] ctu_rd_data;
  logic         search_last_read;
  logic         search_done;
  logic [15:0]  search_best_sad;
  logic [13:0]  search_best_x;
  logic [13:0]  search_best_y;
  logic [15:0]  search_done_tag;

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Reset registers
  mtme_reset_register u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_n_q   (core_rst_n_q)
  );

  mtme_reset_register u_axi_reset (
    .clk       (axi_clk),
    .rst_pin_n (axi_rst_n),
    .rst_n_q   (axi_rst_n_q)
  );

  // Registers
  mtme_axi_regs u_axi_regs (
    .axi_clk           (axi_clk),
    .axi_rst_n_q       (axi_rst_n_q),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .start_toggle      (start_toggle),
    .reg_target_dist   (reg_target_dist),
    .reg_sad_threshold (reg_sad_threshold),
    .reg_width_ctus    (reg_width_ctus),
    .reg_height_blocks (reg_height_blocks),
    .reg_start_row     (reg_start_row),
    .busy              (picture_active),
    .core_reset        (!core_rst_n_q),
    .param_error       (param_error),
    .turnaround_max    (turnaround_max),
    .hop_count         (hop_count),
    .block_count       (block_count),
    .fallback_count    (fallback_count)
  );

  mtme_picture_control u_picture_control (
    .clk                     (clk),
    .core_rst_n_q            (core_rst_n_q),
    .axi_rst_n_q             (axi_rst_n_q),
    .start_toggle            (start_toggle),
    .reg_target_dist         (reg_target_dist),
    .reg_sad_threshold       (reg_sad_threshold),
    .reg_width_ctus          (reg_width_ctus),
    .reg_height_blocks       (reg_height_blocks),
    .reg_start_row           (reg_start_row),
    .picture_done            (picture_done),
    .hop_sent                (hop_sent),
    .block_retired           (block_retired),
    .fallback_started        (fallback_started),
    .turnaround_sample       (turnaround_sample),
    .turnaround_sample_valid (turnaround_sample_valid),
    .picture_start           (picture_start),
    .picture_active          (picture_active),
    .target_dist             (target_dist),
    .sad_threshold           (sad_threshold),
    .width_ctus              (width_ctus),
    .height_blocks           (height_blocks),
    .start_row               (start_row),
    .param_error             (param_error),
    .turnaround_max          (turnaround_max),
    .hop_count               (hop_count),
    .block_count             (block_count),
    .fallback_count          (fallback_count)
  );

  // Window row port
  mtme_skid_buffer #(
    .WIDTH (256)
  ) u_row_port (
    .clk       (clk),
    .rst_n_q   (core_rst_n_q),
    .in_data   (win_row_data),
    .in_valid  (win_row_valid),
    .in_ready  (row_skid_ready),
    .out_data  (row_data),
    .out_valid (row_valid),
    .out_ready (row_ready)
  );

  assign win_row_ready = row_skid_ready;

  // CTU pixel port, closed outside the picture's beats
  mtme_skid_buffer #(
    .WIDTH (128)
  ) u_ctu_port (
    .clk       (clk),
    .rst_n_q   (core_rst_n_q),
    .in_data   (ctu_data),
    .in_valid  (ctu_valid && ctu_accept),
    .in_ready  (ctu_skid_ready),
    .out_data  (beat_data),
    .out_valid (beat_valid),
    .out_ready (beat_ready)
  );

  assign ctu_ready = ctu_skid_ready && ctu_accept;

  // Field port, closed outside the picture's entries
  mtme_skid_buffer #(
    .WIDTH (64)
  ) u_field_port (
    .clk       (clk),
    .rst_n_q   (core_rst_n_q),
    .in_data   (fld_data),
    .in_valid  (fld_valid && fld_accept),
    .in_ready  (fld_skid_ready),
    .out_data  (field_data),
    .out_valid (field_valid),
    .out_ready (field_ready)
  );

  assign fld_ready = fld_skid_ready && fld_accept;

  // Window buffers
  mtme_window_fill u_window_fill (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .request_push    (request_loaded),
    .request_buffer  (request_buffer),
    .row_data        (row_data),
    .row_valid       (row_valid),
    .row_ready       (row_ready),
    .busy_slot_valid (busy_slot_valid),
    .busy_slot       (busy_slot),
    .read_enable     (win_rd_en),
    .read_select     (win_rd_sel),
    .read_address    (win_rd_addr),
    .read_data       (win_rd_data),
    .window_complete (window_complete),
    .window_slot     (window_slot),
    .sram_enable     (window_enable),
    .sram_write      (window_write),
    .sram0_address   (window0_address),
    .sram1_address   (window1_address),
    .sram_write_data (window_write_data),
    .sram0_read_data (window0_read_data),
    .sram1_read_data (window1_read_data)
  );

  mtme_sram_window u_window_sram0 (
    .clk          (clk),
    .enable       (window_enable[0]),
    .write_enable (window_write[0]),
    .address      (window0_address),
    .write_data   (window_write_data),
    .read_data    (window0_read_data)
  );

  mtme_sram_window u_window_sram1 (
    .clk          (clk),
    .enable       (window_enable[1]),
    .write_enable (window_write[1]),
    .address      (window1_address),
    .write_data   (window_write_data),
    .read_data    (window1_read_data)
  );

  // CTU buffers
  mtme_ctu_loader u_ctu_loader (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .picture_start   (picture_start),
    .picture_begin   (picture_begin),
    .width_ctus      (width_ctus),
    .height_blocks   (height_blocks),
    .start_row       (start_row),
    .picture_blocks  (picture_blocks),
    .pin_valid       (ctu_valid),
    .pin_ready       (ctu_ready),
    .pin_accept      (ctu_accept),
    .beat_data       (beat_data),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .sram_enable     (ctu_enable),
    .sram_write      (ctu_write),
    .sram0_address   (ctu0_address),
    .sram1_address   (ctu1_address),
    .sram_write_data (ctu_write_data),
    .sram0_read_data (ctu0_read_data),
    .sram1_read_data (ctu1_read_data),
    .read_enable     (ctu_rd_en),
    .read_select     (ctu_rd_sel),
    .read_address    (ctu_rd_addr),
    .read_data       (ctu_rd_data),
    .block_valid     (block_valid),
    .block_ctu_sel   (block_ctu_sel),
    .block_number    (block_number),
    .block_x         (block_x),
    .block_y         (block_y),
    .block_index     (block_index),
    .block_last      (block_last),
    .block_admit     (block_admit),
    .block_retired   (block_retired),
    .retired_ctu_sel (retired_ctu_sel)
  );

  mtme_sram_ctu u_ctu_sram0 (
    .clk          (clk),
    .enable       (ctu_enable[0]),
    .write_enable (ctu_write[0]),
    .address      (ctu0_address),
    .write_data   (ctu_write_data),
    .read_data    (ctu0_read_data)
  );

  mtme_sram_ctu u_ctu_sram1 (
    .clk          (clk),
    .enable       (ctu_enable[1]),
    .write_enable (ctu_write[1]),
    .address      (ctu1_address),
    .write_data   (ctu_write_data),
    .read_data    (ctu1_read_data)
  );

  // Field ring
  mtme_field_loader u_field_loader (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .picture_begin   (picture_begin),
    .picture_blocks  (picture_blocks),
    .pin_valid       (fld_valid),
    .pin_ready       (fld_ready),
    .pin_accept      (fld_accept),
    .field_data      (field_data),
    .field_valid     (field_valid),
    .field_ready     (field_ready),
    .sram_enable     (field_enable),
    .sram_write      (field_write),
    .sram0_address   (field0_address),
    .sram1_address   (field1_address),
    .sram_write_data (field_write_data),
    .sram0_read_data (field0_read_data),
    .sram1_read_data (field1_read_data),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_pop       (block_admit)
  );

  mtme_sram_field u_field_sram0 (
    .clk          (clk),
    .enable       (field_enable[0]),
    .write_enable (field_write[0]),
    .address      (field0_address),
    .write_data   (field_write_data),
    .read_data    (field0_read_data)
  );

  mtme_sram_field u_field_sram1 (
    .clk          (clk),
    .enable       (field_enable[1]),
    .write_enable (field_write[1]),
    .address      (field1_address),
    .write_data   (field_write_data),
    .read_data    (field1_read_data)
  );

  // Fallback center, computed at admission
  mtme_fallback_scaler u_fallback_scaler (
    .clk      (clk),
    .rst_n    (core_rst_n_q),
    .start    (block_admit),
    .mv_x     (entry_data[15:0]),
    .mv_y     (entry_data[31:16]),
    .td       (entry_data[36:32]),
    .inter    (entry_data[37]),
    .tb       (target_dist),
    .ready    (scaler_ready),
    .done     (scaler_done),
    .center_x (scaler_center_x),
    .center_y (scaler_center_y)
  );

  // Chain control
  mtme_chain_sequencer u_chain_sequencer (
    .clk                     (clk),
    .rst_n                   (core_rst_n_q),
    .picture_start           (picture_start),
    .target_dist             (target_dist),
    .sad_threshold           (sad_threshold),
    .picture_begin           (picture_begin),
    .picture_done            (picture_done),
    .block_retired           (block_retired),
    .retired_ctu_sel         (retired_ctu_sel),
    .fallback_started        (fallback_started),
    .turnaround_sample       (turnaround_sample),
    .turnaround_sample_valid (turnaround_sample_valid),
    .block_valid             (block_valid),
    .block_ctu_sel           (block_ctu_sel),
    .block_number            (block_number),
    .block_x                 (block_x),
    .block_y                 (block_y),
    .block_index             (block_index),
    .block_last              (block_last),
    .block_admit             (block_admit),
    .entry_valid             (entry_valid),
    .scaler_ready            (scaler_ready),
    .scaler_done             (scaler_done),
    .scaler_center_x         (scaler_center_x),
    .scaler_center_y         (scaler_center_y),
    .window_complete         (window_complete),
    .window_slot             (window_slot),
    .hop_request_valid       (hop_request_valid),
    .hop_request_data        (hop_request_data),
    .hop_request_taken       (hop_request_taken),
    .admit_request_valid     (admit_request_valid),
    .admit_request_data      (admit_request_data),
    .admit_request_taken     (admit_request_taken),
    .request_blocked         (request_blocked),
    .result_reserve          (result_reserve),
    .result_reserve_ok       (result_reserve_ok),
    .result_push             (result_push),
    .result_data             (result_data),
    .results_empty           (results_empty),
    .search_ready            (search_ready),
    .search_last_read        (search_last_read),
    .search_done             (search_done),
    .search_best_sad         (search_best_sad),
    .search_best_x           (search_best_x),
    .search_best_y           (search_best_y),
    .search_done_tag         (search_done_tag),
    .search_start            (search_start),
    .search_slot             (search_slot),
    .search_half             (search_half),
    .search_col_offset       (search_col_offset),
    .search_ctu_sel          (search_ctu_sel),
    .search_ctu_block        (search_ctu_block),
    .search_center_x         (search_center_x),
    .search_center_y         (search_center_y),
    .search_tag              (search_tag)
  );

  // Search datapath
  mtme_search #(
    .ENGINES (ENGINES)
  ) u_search (
    .clk             (clk),
    .rst_n_q         (core_rst_n_q),
    .scan_en         (scan_en),
    .start           (search_start),
    .slot            (search_slot),
    .half            (search_half),
    .col_offset      (search_col_offset),
    .ctu_sel         (search_ctu_sel),
    .ctu_block       (search_ctu_block),
    .center_x        (search_center_x),
    .center_y        (search_center_y),
    .tag             (search_tag),
    .ready           (search_ready),
    .busy_slot_valid (busy_slot_valid),
    .busy_slot       (busy_slot),
    .win_rd_en       (win_rd_en),
    .win_rd_sel      (win_rd_sel),
    .win_rd_addr     (win_rd_addr),
    .ctu_rd_en       (ctu_rd_en),
    .ctu_rd_sel      (ctu_rd_sel),
    .ctu_rd_addr     (ctu_rd_addr),
    .win_rd_data     (win_rd_data),
    .ctu_rd_data     (ctu_rd_data),
    .last_read       (search_last_read),
    .done            (search_done),
    .best_sad        (search_best_sad),
    .best_x          (search_best_x),
    .best_y          (search_best_y),
    .done_tag        (search_done_tag)
  );

  // Request and result ports
  mtme_request_port u_request_port (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .hop_valid      (hop_request_valid),
    .hop_data       (hop_request_data),
    .hop_taken      (hop_request_taken),
    .admit_valid    (admit_request_valid),
    .admit_data     (admit_request_data),
    .admit_taken    (admit_request_taken),
    .blocked        (request_blocked),
    .request_loaded (request_loaded),
    .request_buffer (request_buffer),
    .win_req_data   (win_req_data),
    .win_req_valid  (win_req_valid),
    .win_req_ready  (win_req_ready)
  );

  mtme_result_queue u_result_queue (
    .clk        (clk),
    .rst_n      (core_rst_n_q),
    .reserve    (result_reserve),
    .reserve_ok (result_reserve_ok),
    .push       (result_push),
    .push_data  (result_data),
    .empty      (results_empty),
    .hop_sent   (hop_sent),
    .hop_data   (hop_data),
    .hop_valid  (hop_valid),
    .hop_ready  (hop_ready)
  );

endmodule
