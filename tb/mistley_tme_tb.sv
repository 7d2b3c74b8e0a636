// Mistley-TME top-level testbench

module mistley_tme_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TARGET_DIST = 12'h00C;
  localparam logic [11:0] ADDR_SAD_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_TILE_SIZE = 12'h014;
  localparam logic [11:0] ADDR_START_ROW = 12'h018;
  localparam logic [11:0] ADDR_TURNAROUND_MAX = 12'h01C;
  localparam logic [11:0] ADDR_HOP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h024;
  localparam logic [11:0] ADDR_FALLBACK_COUNT = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4D544D45;

  // Case storage
  localparam int PICTURE_STRIDE = 262144;
  localparam int FRAME_WORDS = 17 * PICTURE_STRIDE;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_RESULTS = 8192;
  localparam int MAX_CTUS = 512;
  localparam int FETCH_QUEUE = 64;
  localparam int MAX_ERRORS = 6;
  localparam int TURNAROUND_LIMIT = 11;
  localparam int FIELD_RING = 512;

  // Port pattern kinds
  localparam int PATTERN_ALWAYS = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_LONG = 2;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [255:0] win_row_data = '0;
  logic win_row_valid = 1'b0;
  logic win_row_ready;
  logic [47:0] win_req_data;
  logic win_req_valid;
  logic win_req_ready = 1'b0;
  logic [127:0] ctu_data = '0;
  logic ctu_valid = 1'b0;
  logic ctu_ready;
  logic [63:0] fld_data = '0;
  logic fld_valid = 1'b0;
  logic fld_ready;
  logic [63:0] hop_data;
  logic hop_valid;
  logic hop_ready = 1'b0;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  mistley_tme dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_row_data(win_row_data),
    .win_row_valid(win_row_valid),
    .win_row_ready(win_row_ready),
    .win_req_data(win_req_data),
    .win_req_valid(win_req_valid),
    .win_req_ready(win_req_ready),
    .ctu_data(ctu_data),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .fld_data(fld_data),
    .fld_valid(fld_valid),
    .fld_ready(fld_ready),
    .hop_data(hop_data),
    .hop_valid(hop_valid),
    .hop_ready(hop_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // Run configuration
  string test_name;
  int unsigned seed;
  real period_ns;
  int clock_high_ps;
  int clock_low_ps;
  longint watchdog_cycles;
  int row_pattern;
  int row_percent;
  int request_pattern;
  int request_percent;
  int ctu_pattern;
  int ctu_percent;
  int field_pattern;
  int field_percent;
  int hop_pattern;
  int hop_percent;
  bit axi_random;
  bit axi_alternate_phase;
  bit poll_during_picture;
  bit random_latency;
  bit rewrite_parameters;
  int fetch_latency;
  int trace_beats;
  int trace_axi_cycles;

  // Random streams, one per port
  int unsigned random_row;
  int unsigned random_request;
  int unsigned random_ctu;
  int unsigned random_field;
  int unsigned random_hop;
  int unsigned random_axi;
  int unsigned random_latency_state;

  // Error bookkeeping
  int errors = 0;
  longint first_error_cycle = 0;
  longint cycle = 0;
  bit bench_done = 1'b0;

  // Case contents
  string case_name;
  logic [31:0] params [0:7];
  logic [7:0] frames [0:FRAME_WORDS-1];
  logic [63:0] field_entries [0:MAX_BLOCKS-1];
  logic [63:0] expected_results [0:MAX_RESULTS-1];
  logic [47:0] expected_requests [0:MAX_RESULTS-1];
  int target_dist;
  int width_ctus;
  int height_blocks;
  int start_row;
  int picture_width;
  int picture_height;
  int block_total;
  int result_total;
  int fallback_total;

  // Block and CTU tables in admission order
  int block_index [0:MAX_BLOCKS-1];
  int block_ctu_row [0:MAX_BLOCKS-1];
  int block_ctu_x [0:MAX_BLOCKS-1];
  int block_number [0:MAX_BLOCKS-1];
  int block_first [0:MAX_BLOCKS-1];
  int block_hops [0:MAX_BLOCKS-1];
  int ctu_total;
  int ctu_row_of [0:MAX_CTUS-1];
  int ctu_x_of [0:MAX_CTUS-1];
  int ctu_blocks [0:MAX_CTUS-1];

  // Scoreboard
  bit scoreboard_armed = 1'b0;
  bit stream_armed = 1'b0;
  int requests_seen [0:MAX_BLOCKS-1];
  int results_seen [0:MAX_BLOCKS-1];
  int request_low;
  int result_low;
  int request_count;
  int result_count;
  int fallback_seen;
  int blocks_requested;
  int field_ahead_max;
  longint first_result_cycle;
  longint last_result_cycle;
  longint last_progress_cycle;
  int turnaround_worst = -1;

  // Mirrors of the registered resets
  logic core_reset_q = 1'b1;
  logic core_reset_q2 = 1'b1;
  logic axi_reset_q = 1'b1;
  logic axi_reset_q2 = 1'b1;
  bit checks_enabled = 1'b0;

  // Random helpers
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  function automatic int range_random(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // Report an error and stop after a few
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors == 1) first_error_cycle = cycle;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string describe_result(input logic [63:0] value);
    return $sformatf("mv (%0d,%0d) sad %0d block %0d hop %0d kind %0d last %0d",
                     $signed(value[15:0]), $signed(value[31:16]), value[47:32], value[56:48],
                     value[60:57], value[62:61], value[63]);
  endfunction

  function automatic string describe_request(input logic [47:0] value);
    return $sformatf("x %0d y %0d dist %0d buffer %0d block %0d top %0d",
                     $signed(value[14:0]), $signed(value[29:15]), $signed(value[34:30]), value[36:35],
                     value[45:37], value[47:46]);
  endfunction

  function automatic string describe_block(input int g);
    return $sformatf("block %0d (ctu row %0d, ctu %0d, b %0d, index %0d)",
                     g, block_ctu_row[g], block_ctu_x[g], block_number[g], block_index[g]);
  endfunction

  // Reference pixels with edge replication
  function automatic logic [7:0] pixel(input int distance, input int x, input int y);
    int cx;
    int cy;
    cx = (x < 0) ? 0 : (x > picture_width - 1) ? picture_width - 1 : x;
    cy = (y < 0) ? 0 : (y > picture_height - 1) ? picture_height - 1 : y;
    return frames[(distance + 8) * PICTURE_STRIDE + cy * picture_width + cx];
  endfunction

  // Case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case_step(input string name);
    string base;
    int rows_in_ctu;
    int blocks_per_ctu;
    int pointer;
    int g;
    logic [63:0] entry;

    case_name = name;
    base = {"tests/cases/", name, "/"};
    foreach (params[k]) params[k] = '0;
    if (!file_exists({base, "params.hex"}) || !file_exists({base, "frames.hex"}) || !file_exists({base, "field.hex"})
        || !file_exists({base, "expected.hex"}) || !file_exists({base, "requests.hex"})) begin
      fail({"case files missing under ", base});
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({base, "params.hex"}, params);
    $readmemh({base, "frames.hex"}, frames);
    $readmemh({base, "field.hex"}, field_entries);
    $readmemh({base, "expected.hex"}, expected_results);
    $readmemh({base, "requests.hex"}, expected_requests);

    target_dist = $signed(params[0][4:0]);
    width_ctus = int'(params[2][4:0]);
    height_blocks = int'(params[2][23:16]);
    start_row = int'(params[3][5:0]);
    picture_width = 64 * width_ctus;
    picture_height = 16 * height_blocks;
    fetch_latency = int'(params[6]);

    // Build the CTU and block tables
    ctu_total = 0;
    block_total = 0;
    for (int row = start_row; 4 * row < height_blocks; row++) begin
      rows_in_ctu = (height_blocks - 4 * row < 4) ? height_blocks - 4 * row : 4;
      blocks_per_ctu = 4 * rows_in_ctu;
      for (int x = 0; x < width_ctus; x++) begin
        ctu_row_of[ctu_total] = row;
        ctu_x_of[ctu_total] = x;
        ctu_blocks[ctu_total] = blocks_per_ctu;
        ctu_total++;
        for (int b = 0; b < blocks_per_ctu; b++) begin
          block_index[block_total] = x * blocks_per_ctu + b;
          block_ctu_row[block_total] = row;
          block_ctu_x[block_total] = x;
          block_number[block_total] = b;
          block_total++;
        end
      end
    end
    if (block_total != int'(params[4])) fail($sformatf("case %s: %0d blocks from the tile size, params give %0d",
                                                          name, block_total, params[4]));

    // Split the expected results by block
    result_total = int'(params[5]);
    fallback_total = 0;
    pointer = 0;
    for (g = 0; g < block_total; g++) begin
      block_first[g] = pointer;
      do begin
        entry = expected_results[pointer];
        if (int'(entry[56:48]) != block_index[g])
          fail($sformatf("case %s: expected result %0d names block %0d, table gives %0d", name, pointer,
                         entry[56:48], block_index[g]));
        if (int'(expected_requests[pointer][45:37]) != block_index[g])
          fail($sformatf("case %s: expected request %0d names block %0d, table gives %0d", name, pointer,
                         expected_requests[pointer][45:37], block_index[g]));
        if (entry[62:61] == 2'd3) fallback_total++;
        pointer++;
      end while (!entry[63] && pointer < result_total);
      block_hops[g] = pointer - block_first[g];
    end
    if (pointer != result_total) fail($sformatf("case %s: %0d results split into blocks, params give %0d",
                                                 name, pointer, result_total));
    $display("case %s: T %0d, threshold %0d, %0dx%0d CTUs from row %0d, %0d blocks, %0d results, %0d fallback hops",
             name, target_dist, params[1], width_ctus, (height_blocks + 3) / 4, start_row, block_total,
             result_total, fallback_total);
  endtask

  // Clocks: axi_clk is clk divided by two, rising edges aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    clock_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    forever begin
      #(clock_low_ps * 1ps);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(clock_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (!bench_done && cycle > watchdog_cycles && watchdog_cycles > 0) begin
      $display("ERROR cycle %0d: watchdog expired in %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (!bench_done && errors > 0 && cycle > first_error_cycle + 3000) begin
      $display("stopping 3000 cycles after the first error");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Reset mirrors and the checks of every ready in reset
  always @(posedge clk) begin
    core_reset_q <= rst_n;
    core_reset_q2 <= core_reset_q;
    if (checks_enabled && !core_reset_q) begin
      if (win_row_ready !== 1'b0 || ctu_ready !== 1'b0 || fld_ready !== 1'b0)
        fail($sformatf("core in reset: win_row_ready %b ctu_ready %b fld_ready %b", win_row_ready, ctu_ready,
                       fld_ready));
      if (!core_reset_q2 && (win_req_valid !== 1'b0 || hop_valid !== 1'b0))
        fail($sformatf("core in reset: win_req_valid %b hop_valid %b", win_req_valid, hop_valid));
    end

    // Check that the window row port is open in the first cycle after the reset
    if (checks_enabled && core_reset_q && !core_reset_q2 && win_row_ready !== 1'b1)
      fail($sformatf("win_row_ready %b in the first cycle after the core reset", win_row_ready));
  end

  always @(posedge axi_clk) begin
    axi_reset_q <= axi_rst_n;
    axi_reset_q2 <= axi_reset_q;
    if (checks_enabled && !axi_reset_q) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI in reset: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      if (!axi_reset_q2 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail($sformatf("AXI in reset: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
    end
  end

  // Stress counters for the summary
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  int hop_stall_edges = 0;
  int hop_stall_run = 0;
  int hop_stall_longest = 0;
  int request_stall_edges = 0;
  int request_stall_run = 0;
  int request_stall_longest = 0;
  int row_wait_edges = 0;
  int ctu_wait_edges = 0;
  int field_wait_edges = 0;

  always @(posedge clk) begin
    if (checks_enabled && !core_reset_q) core_reset_edges++;
    if (hop_valid === 1'b1 && hop_ready !== 1'b1) begin
      hop_stall_edges++;
      hop_stall_run++;
      if (hop_stall_run > hop_stall_longest) hop_stall_longest = hop_stall_run;
    end else begin
      hop_stall_run = 0;
    end
    if (win_req_valid === 1'b1 && win_req_ready !== 1'b1) begin
      request_stall_edges++;
      request_stall_run++;
      if (request_stall_run > request_stall_longest) request_stall_longest = request_stall_run;
    end else begin
      request_stall_run = 0;
    end
    if (win_row_valid && win_row_ready !== 1'b1 && rst_n) row_wait_edges++;
    if (ctu_valid && ctu_ready !== 1'b1 && rst_n && stream_armed) ctu_wait_edges++;
    if (fld_valid && fld_ready !== 1'b1 && rst_n && stream_armed) field_wait_edges++;
  end

  always @(posedge axi_clk) if (checks_enabled && !axi_reset_q) axi_reset_edges++;

  // Optional trace of the AXI port at every clk edge
  always @(posedge clk)
    if (cycle < trace_axi_cycles)
      $display("cycle %0d axi_clk %b: aw %b/%b w %b/%b b %b/%b ar %b/%b(%03h) r %b/%b(%08h)", cycle, axi_clk,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready,
               s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata);

  // Output ports hold valid and data until taken
  logic hold_request_valid = 1'b0;
  logic [47:0] hold_request_data;
  logic hold_hop_valid = 1'b0;
  logic [63:0] hold_hop_data;
  logic hold_b_valid = 1'b0;
  logic [1:0] hold_b_resp;
  logic hold_r_valid = 1'b0;
  logic [33:0] hold_r_data;

  always @(posedge clk) begin
    if (checks_enabled && rst_n && core_reset_q && core_reset_q2) begin
      if (hold_request_valid && (win_req_valid !== 1'b1 || win_req_data !== hold_request_data))
        fail($sformatf("win_req changed before it was taken: %s", describe_request(hold_request_data)));
      if (hold_hop_valid && (hop_valid !== 1'b1 || hop_data !== hold_hop_data))
        fail($sformatf("hop_data changed before it was taken: %s", describe_result(hold_hop_data)));
    end
    hold_request_valid <= win_req_valid === 1'b1 && win_req_ready !== 1'b1 && rst_n && core_reset_q;
    hold_request_data <= win_req_data;
    hold_hop_valid <= hop_valid === 1'b1 && hop_ready !== 1'b1 && rst_n && core_reset_q;
    hold_hop_data <= hop_data;
  end

  always @(posedge axi_clk) begin
    if (checks_enabled && axi_rst_n && axi_reset_q && axi_reset_q2) begin
      if (hold_b_valid && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== hold_b_resp))
        fail("B response changed before it was taken");
      if (hold_r_valid && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== hold_r_data))
        fail("R response changed before it was taken");
    end
    hold_b_valid <= s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1 && axi_rst_n && axi_reset_q;
    hold_b_resp <= s_axi_bresp;
    hold_r_valid <= s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1 && axi_rst_n && axi_reset_q;
    hold_r_data <= {s_axi_rresp, s_axi_rdata};
  end

  // Scoreboard: pick the block that a request or result belongs to
  function automatic int find_block(input bit is_result, input int index, input logic [63:0] value);
    int candidates [0:2];
    int match_count;
    int open_blocks;
    int limit;
    int g;
    logic [63:0] expected;
    limit = is_result ? 3 : 2;
    match_count = 0;
    open_blocks = 0;
    g = is_result ? result_low : request_low;
    while (g < block_total && open_blocks < limit) begin
      if ((is_result ? results_seen[g] : requests_seen[g]) < block_hops[g]) begin
        open_blocks++;
        if (block_index[g] == index) begin
          candidates[match_count] = g;
          match_count++;
        end
      end
      g++;
    end
    if (match_count == 0) return -1;

    // Two open blocks can share an index across a CTU row, so prefer the one whose next entry agrees
    for (int k = 0; k < match_count; k++) begin
      g = candidates[k];
      if (is_result) begin
        expected = expected_results[block_first[g] + results_seen[g]];
        if (expected == value && requests_seen[g] > results_seen[g]) return g;
      end else begin
        expected = {16'h0, expected_requests[block_first[g] + requests_seen[g]]};
        if (expected[47:0] == (value[47:0] & ~48'h0018_0000_0000)) return g;
      end
    end
    return candidates[0];
  endfunction

  function automatic void check_request(input logic [47:0] value);
    int g;
    logic [47:0] expected;
    if (!scoreboard_armed) begin
      fail($sformatf("window request while no picture runs: %s", describe_request(value)));
      return;
    end
    g = find_block(1'b0, int'(value[45:37]), {16'h0, value});
    if (g < 0) begin
      fail($sformatf("request #%0d for no block of the two in flight: %s", request_count,
                     describe_request(value)));
      return;
    end
    expected = expected_requests[block_first[g] + requests_seen[g]];
    if ((value & ~48'h0018_0000_0000) != expected)
      fail($sformatf("request #%0d, %s hop %0d: got %s, expected %s", request_count, describe_block(g),
                     requests_seen[g] + 1, describe_request(value), describe_request(expected)));
    if (requests_seen[g] == 0) blocks_requested++;
    requests_seen[g]++;
    request_count++;
    last_progress_cycle = cycle;
    while (request_low < block_total && requests_seen[request_low] >= block_hops[request_low]) request_low++;
  endfunction

  function automatic void check_result(input logic [63:0] value);
    int g;
    logic [63:0] expected;
    if (!scoreboard_armed) begin
      fail($sformatf("hop result while no picture runs: %s", describe_result(value)));
      return;
    end
    g = find_block(1'b1, int'(value[56:48]), value);
    if (g < 0) begin
      fail($sformatf("result #%0d for no block in flight: %s", result_count, describe_result(value)));
      return;
    end
    if (requests_seen[g] <= results_seen[g])
      fail($sformatf("result #%0d for %s hop %0d before its window was requested", result_count,
                     describe_block(g), results_seen[g] + 1));
    expected = expected_results[block_first[g] + results_seen[g]];
    if (value != expected)
      fail($sformatf("result #%0d, %s hop %0d: got %s, expected %s", result_count, describe_block(g),
                     results_seen[g] + 1, describe_result(value), describe_result(expected)));
    if (value[62:61] == 2'd3) fallback_seen++;
    results_seen[g]++;
    if (result_count == 0) first_result_cycle = cycle;
    last_result_cycle = cycle;
    result_count++;
    last_progress_cycle = cycle;
    while (result_low < block_total && results_seen[result_low] >= block_hops[result_low]) result_low++;
    if (result_total >= 8 && result_count % (result_total / 4) == 0)
      $display("cycle %0d: %0d of %0d results checked", cycle, result_count, result_total);
  endfunction

  // Fetch unit: serves window requests in order with edge replication
  logic [47:0] fetch_request [0:FETCH_QUEUE-1];
  longint fetch_due [0:FETCH_QUEUE-1];
  int fetch_head = 0;
  int fetch_tail = 0;
  bit fetch_busy = 1'b0;
  int fetch_row = 0;
  int fetch_x;
  int fetch_y;
  int fetch_distance;
  int request_hold = 0;
  bit request_level = 1'b1;
  logic row_valid_next;
  logic [255:0] row_data_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_head = 0;
      fetch_tail = 0;
      fetch_busy = 1'b0;
      win_row_valid <= 1'b1;
      win_row_data <= {8{32'hDEAD_BEEF}};
    end else begin
      // Take a request. One taken at the edge after the pin was sampled low is stale and is dropped, which
      // matters after a one-cycle reset, where that edge already runs outside the reset branch.
      if (win_req_valid === 1'b1 && win_req_ready && core_reset_q) begin
        if (trace_beats > 0) $display("cycle %0d: request %s", cycle, describe_request(win_req_data));
        if (checks_enabled) check_request(win_req_data);
        if (fetch_tail - fetch_head >= FETCH_QUEUE) fail("fetch queue overflow");
        fetch_request[fetch_tail % FETCH_QUEUE] = win_req_data;
        fetch_due[fetch_tail % FETCH_QUEUE] = cycle + (random_latency ?
          range_random(random_latency_state, 2, 2 * fetch_latency) : fetch_latency);
        fetch_tail++;
      end

      // Stream window rows
      row_valid_next = win_row_valid;
      row_data_next = win_row_data;
      if (win_row_valid && win_row_ready === 1'b1) begin
        if (trace_beats > 0) begin
          trace_beats--;
          $display("cycle %0d: window row %0d taken, pixels 0..3 %h", cycle, fetch_row, win_row_data[31:0]);
        end
        row_valid_next = 1'b0;
        if (fetch_busy) begin
          fetch_row++;
          if (fetch_row == 24) fetch_busy = 1'b0;
        end
      end
      // Drop the row held through reset, since no window is in progress
      if (!fetch_busy) row_valid_next = 1'b0;
      if (!fetch_busy && fetch_head != fetch_tail && cycle >= fetch_due[fetch_head % FETCH_QUEUE]) begin
        fetch_x = $signed(fetch_request[fetch_head % FETCH_QUEUE][14:0]);
        fetch_y = $signed(fetch_request[fetch_head % FETCH_QUEUE][29:15]);
        fetch_distance = $signed(fetch_request[fetch_head % FETCH_QUEUE][34:30]);
        fetch_head++;
        fetch_busy = 1'b1;
        fetch_row = 0;
      end
      if (fetch_busy && !row_valid_next
          && (row_pattern == PATTERN_ALWAYS || chance(random_row, row_percent))) begin
        row_valid_next = 1'b1;
        for (int j = 0; j < 32; j++) row_data_next[8*j +: 8] = pixel(fetch_distance, fetch_x + j, fetch_y + fetch_row);
      end
      win_row_valid <= row_valid_next;
      win_row_data <= row_data_next;
    end

    // Request backpressure
    case (request_pattern)
      PATTERN_RANDOM: win_req_ready <= chance(random_request, request_percent);
      PATTERN_LONG: begin
        if (request_hold == 0) begin
          request_level = !request_level;
          request_hold = request_level ? range_random(random_request, 1, 100) : range_random(random_request, 50, 400);
        end else begin
          request_hold--;
        end
        win_req_ready <= request_level && chance(random_request, request_percent);
      end
      default: win_req_ready <= 1'b1;
    endcase
  end

  // CTU pixel source: current picture, block rows in CTU order
  int ctu_position = 0;
  int ctu_beat = 0;
  int ctu_beats_sent = 0;
  logic ctu_valid_next;
  logic [127:0] ctu_data_next;

  function automatic logic [127:0] ctu_beat_data(input int position, input int beat);
    logic [127:0] data;
    int b;
    int x0;
    int y0;
    b = beat / 16;
    x0 = 64 * ctu_x_of[position] + 16 * (b % 4);
    y0 = 64 * ctu_row_of[position] + 16 * (b / 4) + beat % 16;
    for (int j = 0; j < 16; j++) data[8*j +: 8] = pixel(0, x0 + j, y0);
    return data;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ctu_position = 0;
      ctu_beat = 0;
      ctu_beats_sent = 0;
      ctu_valid <= 1'b1;
      ctu_data <= ctu_beat_data(0, 0);
    end else begin
      ctu_valid_next = ctu_valid;
      ctu_data_next = ctu_data;
      if (ctu_valid && ctu_ready === 1'b1) begin
        ctu_valid_next = 1'b0;
        ctu_beats_sent++;
        ctu_beat++;
        if (ctu_beat == 16 * ctu_blocks[ctu_position]) begin
          ctu_beat = 0;
          ctu_position++;
        end
      end
      if (stream_armed && !ctu_valid_next && ctu_position < ctu_total
               && (ctu_pattern == PATTERN_ALWAYS || chance(random_ctu, ctu_percent))) begin
        ctu_valid_next = 1'b1;
        ctu_data_next = ctu_beat_data(ctu_position, ctu_beat);
      end
      if (!stream_armed && ctu_beats_sent == 0) ctu_valid_next = 1'b0;
      ctu_valid <= ctu_valid_next;
      ctu_data <= ctu_data_next;
    end
  end

  // Field source
  int field_sent = 0;
  logic field_valid_next;
  logic [63:0] field_data_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      field_sent = 0;
      fld_valid <= 1'b1;
      fld_data <= field_entries[0];
    end else begin
      field_valid_next = fld_valid;
      field_data_next = fld_data;
      if (fld_valid && fld_ready === 1'b1) begin
        field_valid_next = 1'b0;
        field_sent++;
        if (field_sent - blocks_requested > field_ahead_max) field_ahead_max = field_sent - blocks_requested;
      end
      if (stream_armed && !field_valid_next && field_sent < block_total
          && (field_pattern == PATTERN_ALWAYS || chance(random_field, field_percent))) begin
        field_valid_next = 1'b1;
        field_data_next = field_entries[field_sent];
      end
      if (!stream_armed && field_sent == 0) field_valid_next = 1'b0;
      fld_valid <= field_valid_next;
      fld_data <= field_data_next;
    end
  end

  // Result sink
  int hop_hold = 0;
  bit hop_level = 1'b1;

  always @(posedge clk) begin
    if (rst_n && checks_enabled && core_reset_q && hop_valid === 1'b1 && hop_ready) check_result(hop_data);
    case (hop_pattern)
      PATTERN_RANDOM: hop_ready <= chance(random_hop, hop_percent);
      PATTERN_LONG: begin
        if (hop_hold == 0) begin
          hop_level = !hop_level;
          hop_hold = hop_level ? range_random(random_hop, 1, 60) : range_random(random_hop, 100, 600);
        end else begin
          hop_hold--;
        end
        hop_ready <= hop_level;
      end
      default: hop_ready <= 1'b1;
    endcase
  end

  // AXI master. Every drive happens at a clk falling edge, in the first clk cycle of an axi_clk period (phase 0)
  // or in the second (phase 1), because a drive at a rising edge races the flops in Verilator. The slave's
  // outputs are sampled at the falling edge just before each axi_clk rising edge, where nothing moves.
  logic snap_awvalid;
  logic snap_awready;
  logic snap_wvalid;
  logic snap_wready;
  logic snap_bvalid;
  logic snap_bready;
  logic [1:0] snap_bresp;
  logic snap_arvalid;
  logic snap_arready;
  logic snap_rvalid;
  logic snap_rready;
  logic [1:0] snap_rresp;
  logic [31:0] snap_rdata;
  int snap_results;
  int axi_transactions = 0;
  int read_results_at_address;
  int read_results_at_data;
  int axi_phase_count [0:1] = '{0, 0};

  // Reach the clk falling edge in the first (phase 0) or second (phase 1) half of an axi_clk period
  task automatic axi_wait_half(input bit phase);
    do @(negedge clk); while (axi_clk == phase);
  endtask

  // Sample the port for the coming axi_clk rising edge
  task automatic axi_sample();
    snap_awvalid = s_axi_awvalid;
    snap_awready = s_axi_awready;
    snap_wvalid = s_axi_wvalid;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bready = s_axi_bready;
    snap_bresp = s_axi_bresp;
    snap_arvalid = s_axi_arvalid;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rready = s_axi_rready;
    snap_rresp = s_axi_rresp;
    snap_rdata = s_axi_rdata;
    snap_results = result_count;
  endtask

  // Go from a drive point to the sample point of the same axi_clk period
  task automatic axi_to_sample(input bit phase);
    if (!phase) axi_wait_half(1'b1);
    axi_sample();
  endtask

  function automatic bit next_phase();
    bit phase;
    phase = axi_alternate_phase ? axi_transactions[0] : 1'b0;
    axi_transactions++;
    axi_phase_count[phase]++;
    return phase;
  endfunction

  task automatic axi_master_write(input logic [11:0] address, input logic [31:0] data);
    bit phase;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit response_done;
    bit pending;
    int timeout;
    phase = next_phase();
    address_delay = axi_random ? range_random(random_axi, 0, 3) : 0;
    data_delay = axi_random ? range_random(random_axi, 0, 3) : 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    pending = 1'b0;
    timeout = 0;
    while (!response_done) begin
      axi_wait_half(phase);
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = !address_done && address_delay == 0;
      s_axi_wvalid = !data_done && data_delay == 0;
      s_axi_bready = !axi_random || chance(random_axi, 60);
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      axi_to_sample(phase);
      if (pending && (snap_awready || snap_wready))
        fail($sformatf("awready %b wready %b while a B response is pending", snap_awready, snap_wready));
      if (snap_bvalid && !pending) fail("B response before the write was complete");
      if (snap_awvalid && snap_awready) address_done = 1'b1;
      if (snap_wvalid && snap_wready) data_done = 1'b1;
      if (snap_bvalid && snap_bready) begin
        response_done = 1'b1;
        if (snap_bresp != 2'b00) fail($sformatf("write of 0x%03h answered with response %0d", address, snap_bresp));
      end
      pending = address_done && data_done && !response_done;
      timeout++;
      if (timeout > 2000) begin
        fail($sformatf("AXI write of 0x%03h timed out", address));
        response_done = 1'b1;
      end
    end
  endtask

  task automatic axi_master_read(input logic [11:0] address, output logic [31:0] data);
    bit phase;
    int address_delay;
    bit address_done;
    bit response_done;
    int timeout;
    phase = next_phase();
    address_delay = axi_random ? range_random(random_axi, 0, 3) : 0;
    address_done = 1'b0;
    response_done = 1'b0;
    timeout = 0;
    data = '0;
    while (!response_done) begin
      axi_wait_half(phase);
      s_axi_araddr = address;
      s_axi_arvalid = !address_done && address_delay == 0;
      s_axi_rready = !axi_random || chance(random_axi, 60);
      if (address_delay > 0) address_delay--;
      axi_to_sample(phase);
      if (address_done && snap_arready) fail("arready high while an R response is pending");
      if (snap_rvalid && !address_done) fail("R response before the read address was taken");
      if (snap_arvalid && snap_arready) begin
        address_done = 1'b1;
        read_results_at_address = snap_results;
      end
      if (snap_rvalid && snap_rready) begin
        response_done = 1'b1;
        data = snap_rdata;
        read_results_at_data = snap_results;
        if (snap_rresp != 2'b00) fail($sformatf("read of 0x%03h answered with response %0d", address, snap_rresp));
      end
      timeout++;
      if (timeout > 2000) begin
        fail($sformatf("AXI read of 0x%03h timed out", address));
        response_done = 1'b1;
      end
    end
  endtask

  // Run every access in one process. Verilator inlines each task call, so this keeps one copy of each
  // access and keeps the bench build short.
  bit axi_pending = 1'b0;
  bit axi_pending_write;
  logic [11:0] axi_pending_address;
  logic [31:0] axi_pending_data;

  initial forever begin
    wait (axi_pending);
    if (axi_pending_write) axi_master_write(axi_pending_address, axi_pending_data);
    else axi_master_read(axi_pending_address, axi_pending_data);
    axi_pending = 1'b0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    axi_pending_write = 1'b1;
    axi_pending_address = address;
    axi_pending_data = data;
    axi_pending = 1'b1;
    wait (!axi_pending);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    axi_pending_write = 1'b0;
    axi_pending_address = address;
    axi_pending = 1'b1;
    wait (!axi_pending);
    data = axi_pending_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== value) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data, value));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Picture control
  task automatic program_case_step();
    axi_write(ADDR_TARGET_DIST, params[0]);
    axi_write(ADDR_SAD_THRESHOLD, params[1]);
    axi_write(ADDR_TILE_SIZE, params[2]);
    axi_write(ADDR_START_ROW, params[3]);
    expect_register(ADDR_TARGET_DIST, params[0], "TARGET_DIST");
    expect_register(ADDR_SAD_THRESHOLD, params[1], "SAD_THRESHOLD");
    expect_register(ADDR_TILE_SIZE, params[2], "TILE_SIZE");
    expect_register(ADDR_START_ROW, params[3], "START_ROW");
  endtask

  task automatic arm_picture();
    @(negedge clk);
    for (int g = 0; g < MAX_BLOCKS; g++) begin
      requests_seen[g] = 0;
      results_seen[g] = 0;
    end
    request_low = 0;
    result_low = 0;
    request_count = 0;
    result_count = 0;
    fallback_seen = 0;
    blocks_requested = 0;
    field_ahead_max = 0;
    first_result_cycle = 0;
    last_result_cycle = 0;
    last_progress_cycle = cycle;
    ctu_position = 0;
    ctu_beat = 0;
    ctu_beats_sent = 0;
    field_sent = 0;
    scoreboard_armed = 1'b1;
    stream_armed = 1'b1;
  endtask

  task automatic start_picture();
    arm_picture();
    $display("cycle %0d: start picture of case %s", cycle, case_name);
    axi_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic check_status_during_picture();
    logic [31:0] status;
    logic [31:0] hops;
    axi_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0) fail("STATUS.core_reset set while the core runs");
    if (read_results_at_address > 0 && read_results_at_data < result_total && status[0] !== 1'b1)
      fail($sformatf("STATUS.busy low with %0d of %0d results out", read_results_at_data, result_total));
    axi_read(ADDR_HOP_COUNT, hops);
    if (int'(hops) > read_results_at_data)
      fail($sformatf("HOP_COUNT %0d ahead of the %0d results taken", hops, read_results_at_data));
  endtask

  // Wait for every result, then for busy to fall, and check the counters
  task automatic finish_picture_step();
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    bit rewritten;
    rewritten = 1'b0;
    while (result_count < result_total) begin
      // Overwrite the parameters in mid picture, which must keep its shadow copy
      if (rewrite_parameters && !rewritten && result_count > result_total / 3) begin
        axi_write(ADDR_TARGET_DIST, 32'(range_random(random_axi, 0, 31)));
        axi_write(ADDR_SAD_THRESHOLD, 32'(range_random(random_axi, 0, 65535)));
        axi_write(ADDR_TILE_SIZE, {8'h0, 8'(range_random(random_axi, 0, 255)), 11'h0, 5'(range_random(random_axi, 0, 31))});
        axi_write(ADDR_START_ROW, 32'(range_random(random_axi, 0, 63)));
        rewritten = 1'b1;
      end
      if (poll_during_picture) check_status_during_picture();
      else wait_cycles(64);
      if (cycle - last_progress_cycle > 40000) begin
        fail($sformatf("no request or result for 40000 cycles: %0d of %0d results, %0d requests, %0d CTU beats, %0d field entries",
                       result_count, result_total, request_count, ctu_beats_sent, field_sent));
        return;
      end
    end
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0) fail("STATUS.busy did not fall after the last result");
    if (status[2] !== 1'b0) fail("STATUS.param_error set after an accepted start");
    $display("cycle %0d: picture of case %s done, %0d results, %0d requests, busy fell", cycle, case_name,
             result_count, request_count);
    expect_register(ADDR_HOP_COUNT, result_total, "HOP_COUNT");
    expect_register(ADDR_BLOCK_COUNT, block_total, "BLOCK_COUNT");
    expect_register(ADDR_FALLBACK_COUNT, fallback_total, "FALLBACK_COUNT");
    axi_read(ADDR_TURNAROUND_MAX, value);
    $display("TURNAROUND_MAX %0d", value);
    if (int'(value) > TURNAROUND_LIMIT) fail($sformatf("TURNAROUND_MAX %0d above %0d", value, TURNAROUND_LIMIT));
    if (result_total > block_total && value == 0)
      fail($sformatf("TURNAROUND_MAX 0 after %0d requests beyond the first of each block", result_total - block_total));
    if (int'(value) > turnaround_worst) turnaround_worst = int'(value);
    if (ctu_beats_sent != 16 * block_total) fail($sformatf("%0d CTU beats taken, expected %0d", ctu_beats_sent,
                                                            16 * block_total));
    if (field_sent != block_total) fail($sformatf("%0d field entries taken, expected %0d", field_sent, block_total));

    // Check the ring depth on pictures long enough to fill it
    if (block_total > FIELD_RING + 64) begin
      $display("field entries taken ahead of the blocks' first requests: at most %0d", field_ahead_max);
      if (field_ahead_max < FIELD_RING)
        fail($sformatf("the field source got only %0d entries ahead, expected a full ring of %0d", field_ahead_max,
                       FIELD_RING));
    end

    // Check that the idle engine takes nothing more
    wait_cycles(8);
    if (ctu_ready !== 1'b0 || fld_ready !== 1'b0) fail($sformatf("idle engine: ctu_ready %b fld_ready %b", ctu_ready,
                                                                   fld_ready));
    if (hop_valid !== 1'b0 || win_req_valid !== 1'b0) fail("idle engine presents a result or a request");
    stream_armed = 1'b0;
  endtask

  task automatic run_case(input string name);
    load_case(name);
    program_case();
    start_picture();
    finish_picture();
  endtask

  // Wait until a few results have left, so that resets land in mid traffic
  task automatic wait_results(input int count);
    while (result_count < count && cycle - last_progress_cycle < 40000) @(negedge clk);
    if (result_count < count) fail($sformatf("waiting for %0d results, got %0d", count, result_count));
  endtask

  // Check that no picture starts for a while
  task automatic expect_idle_step(input string reason);
    logic [31:0] status;
    int requests_before;
    int beats_before;
    int entries_before;
    requests_before = request_count;
    beats_before = ctu_beats_sent;
    entries_before = field_sent;
    wait_cycles(200);
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) fail({"a picture started ", reason});
    if (request_count != requests_before || ctu_beats_sent != beats_before || field_sent != entries_before)
      fail({"the engine took traffic ", reason});
  endtask

  // Registers, unmapped addresses and rejected starts
  task automatic check_registers_step();
    logic [31:0] value;
    $display("cycle %0d: register checks", cycle);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_TARGET_DIST, 32'h0, "TARGET_DIST");
    expect_register(ADDR_TILE_SIZE, 32'h0, "TILE_SIZE");
    axi_write(ADDR_TARGET_DIST, 32'h0000_0017);
    axi_write(ADDR_SAD_THRESHOLD, 32'h0000_BEEF);
    axi_write(ADDR_TILE_SIZE, 32'h0088_001E);
    axi_write(ADDR_START_ROW, 32'h0000_002A);
    expect_register(ADDR_TARGET_DIST, 32'h0000_0017, "TARGET_DIST");
    expect_register(ADDR_SAD_THRESHOLD, 32'h0000_BEEF, "SAD_THRESHOLD");
    expect_register(ADDR_TILE_SIZE, 32'h0088_001E, "TILE_SIZE");
    expect_register(ADDR_START_ROW, 32'h0000_002A, "START_ROW");
    axi_write(12'h100, 32'hFFFF_FFFF);
    axi_write(ADDR_ID, 32'h0);
    expect_register(12'h100, 32'h0, "unmapped 0x100");
    expect_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");

    // Each bad parameter rejects the start
    reject_start(32'h0000_0000, 32'h0001_0001, 32'h0, "T = 0");
    reject_start(32'h0000_0009, 32'h0001_0001, 32'h0, "T = 9");
    reject_start(32'h0000_0017, 32'h0001_0001, 32'h0, "T = -9");
    reject_start(32'h0000_0001, 32'h0001_0000, 32'h0, "WIDTH_CTUS = 0");
    reject_start(32'h0000_0001, 32'h0000_0001, 32'h0, "HEIGHT_BLOCKS = 0");
    reject_start(32'h0000_0001, 32'h0004_0001, 32'h1, "START_ROW past the last CTU row");
  endtask

  task automatic reject_start(input logic [31:0] distance, input logic [31:0] tile, input logic [31:0] row,
                              input string reason);
    logic [31:0] status;
    axi_write(ADDR_TARGET_DIST, distance);
    axi_write(ADDR_TILE_SIZE, tile);
    axi_write(ADDR_START_ROW, row);
    axi_write(ADDR_CONTROL, 32'h1);
    wait_cycles(16);
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b1)
      fail($sformatf("start with %s: STATUS 0x%08h, expected param_error and not busy", reason, status));
  endtask

  // A write and a read of one register in one cycle
  task automatic check_same_cycle_step();
    logic [31:0] data;
    int edge_count;
    int write_edge;
    int read_edge;
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_response_done;
    axi_write(ADDR_SAD_THRESHOLD, 32'h0000_1111);
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_response_done = 1'b0;
    write_edge = -1;
    read_edge = -1;
    edge_count = 0;
    data = '0;
    while (!(response_done && read_response_done) && edge_count < 100) begin
      axi_wait_half(1'b0);
      s_axi_awaddr = ADDR_SAD_THRESHOLD;
      s_axi_wdata = 32'h0000_2222;
      s_axi_araddr = ADDR_SAD_THRESHOLD;
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      s_axi_arvalid = !read_done;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      axi_to_sample(1'b0);
      edge_count++;
      if (snap_awvalid && snap_awready) address_done = 1'b1;
      if (snap_wvalid && snap_wready) data_done = 1'b1;
      if (address_done && data_done && write_edge < 0) write_edge = edge_count;
      if (snap_arvalid && snap_arready) begin
        read_done = 1'b1;
        read_edge = edge_count;
      end
      if (snap_bvalid && snap_bready) response_done = 1'b1;
      if (snap_rvalid && snap_rready) begin
        read_response_done = 1'b1;
        data = snap_rdata;
      end
    end
    if (!(response_done && read_response_done)) fail("write and read in one cycle did not complete");
    else if (write_edge == read_edge && data !== 32'h0000_1111)
      fail($sformatf("read in the cycle of a write returned 0x%08h, expected the old value", data));
    else if (read_edge > write_edge + 1 && data !== 32'h0000_2222)
      fail($sformatf("read after a write returned 0x%08h", data));
    $display("cycle %0d: write and read of one register, write edge %0d, read edge %0d, read 0x%08h", cycle,
             write_edge, read_edge, data);
    expect_register(ADDR_SAD_THRESHOLD, 32'h0000_2222, "SAD_THRESHOLD");
  endtask

  // Core reset alone in mid traffic
  task automatic core_reset_pulse_step(input int length, input bit mid_picture);
    logic [31:0] status;
    logic [31:0] data;
    $display("cycle %0d: core reset for %0d cycles%s", cycle, length, mid_picture ? " in mid traffic" : "");
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    scoreboard_armed = 1'b0;
    wait_cycles(6);
    axi_read(ADDR_STATUS, status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      fail($sformatf("STATUS in core reset reads 0x%08h, expected core_reset and not busy", status));
    expect_register(ADDR_ID, ID_VALUE, "ID in core reset");
    wait_cycles(length > 30 ? length - 30 : 1);
    @(negedge clk);
    rst_n = 1'b1;
    axi_read(ADDR_STATUS, data);
    wait_cycles(16);
    axi_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("STATUS after core reset reads 0x%08h", status));
  endtask

  // AXI reset alone, with a write and a read held through it
  task automatic axi_reset_pulse_step(input int length, input bit hold_start);
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_response_done;
    int edge_count;
    int address_edge;
    int data_edge;
    int read_edge;
    logic [31:0] data;
    logic [31:0] status;
    $display("cycle %0d: AXI reset for %0d axi_clk cycles, %s held", cycle, length,
             hold_start ? "a start" : "a write");
    axi_wait_half(1'b0);
    s_axi_awaddr = hold_start ? ADDR_CONTROL : ADDR_SAD_THRESHOLD;
    s_axi_wdata = hold_start ? 32'h0000_0001 : 32'h0000_00AB;
    s_axi_araddr = ADDR_ID;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_rst_n = 1'b0;
    repeat (length) axi_wait_half(1'b0);
    axi_rst_n = 1'b1;

    // Edge 0 samples the pin high with the domain still in reset; edge 1 is the first cycle after it
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    response_done = 1'b0;
    read_response_done = 1'b0;
    edge_count = -1;
    address_edge = -1;
    data_edge = -1;
    read_edge = -1;
    data = '0;
    while (!(response_done && read_response_done) && edge_count < 100) begin
      if (edge_count >= 0) begin
        axi_wait_half(1'b0);
        s_axi_awvalid = !address_done;
        s_axi_wvalid = !data_done;
        s_axi_arvalid = !read_done;
        s_axi_bready = !response_done;
        s_axi_rready = !read_response_done;
      end
      axi_to_sample(1'b0);
      edge_count++;
      if (snap_awvalid && snap_awready && !address_done) begin
        address_done = 1'b1;
        address_edge = edge_count;
      end
      if (snap_wvalid && snap_wready && !data_done) begin
        data_done = 1'b1;
        data_edge = edge_count;
      end
      if (snap_arvalid && snap_arready && !read_done) begin
        read_done = 1'b1;
        read_edge = edge_count;
      end
      if (snap_bvalid && snap_bready) response_done = 1'b1;
      if (snap_rvalid && snap_rready) begin
        read_response_done = 1'b1;
        data = snap_rdata;
      end
    end
    if (!(response_done && read_response_done)) fail("access held through the AXI reset did not complete");
    if (data !== ID_VALUE) fail($sformatf("ID read after the AXI reset returned 0x%08h", data));
    $display("cycle %0d: held access taken at axi_clk edges %0d (address), %0d (data), %0d (read) after the reset",
             cycle, address_edge, data_edge, read_edge);
    if (address_edge != 1 || data_edge != 1 || read_edge != 1)
      fail("an access held through the AXI reset was not taken in the first axi_clk cycle after it");

    // Expect the held start to be taken, and rejected with the cleared parameters
    if (hold_start) begin
      wait_cycles(8);
      axi_read(ADDR_STATUS, status);
      if (status[2:0] !== 3'b100)
        fail($sformatf("STATUS 0x%08h after a start in the first cycle after the AXI reset, expected param_error",
                       status));
    end else begin
      expect_register(ADDR_SAD_THRESHOLD, 32'h0000_00AB, "SAD_THRESHOLD after the AXI reset");
    end
    expect_register(ADDR_TARGET_DIST, 32'h0, "TARGET_DIST after the AXI reset");
    expect_register(ADDR_TILE_SIZE, 32'h0, "TILE_SIZE after the AXI reset");
    expect_register(ADDR_START_ROW, 32'h0, "START_ROW after the AXI reset");
  endtask

  // One-cycle core reset a few cycles after the picture's first window request
  task automatic core_reset_short_step(input int delay);
    int waited;
    waited = 0;
    while (win_req_valid !== 1'b1 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (win_req_valid !== 1'b1) begin
      fail("no window request after the start");
      return;
    end
    repeat (delay) @(negedge clk);
    $display("cycle %0d: one-cycle core reset, %0d cycles after the first window request", cycle, delay);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    scoreboard_armed = 1'b0;
    wait_cycles(16);
  endtask

  // Core reset with a start written in the first axi_clk cycle after it ends. Depending on the axi_clk phase the
  // write commits one or two clk edges after edge B, which samples rst_n high, and only the second is taken.
  task automatic core_reset_start_step(input int commit_edge);
    bit address_done;
    bit data_done;
    bit read_done;
    bit response_done;
    bit read_response_done;
    int edge_count;
    logic [31:0] status;
    $display("cycle %0d: core reset, then a start that commits %0d clk edges after it ends", cycle, commit_edge);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    scoreboard_armed = 1'b0;
    stream_armed = 1'b0;
    wait_cycles(20);
    if (commit_edge == 2) arm_picture();

    // Release the pin so that the next axi_clk edge is one or two clk edges after edge B, then write the start
    // and read STATUS for that axi_clk edge
    if (commit_edge == 1) begin
      axi_wait_half(1'b0);
      rst_n = 1'b1;
    end else begin
      axi_wait_half(1'b1);
      rst_n = 1'b1;
      axi_wait_half(1'b0);
    end
    stream_armed = 1'b1;
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_wdata = 32'h0000_0001;
    s_axi_araddr = ADDR_STATUS;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_to_sample(1'b0);
    if (!(snap_awready && snap_wready && snap_arready))
      fail($sformatf("awready %b wready %b arready %b in the first axi_clk cycle after the core reset", snap_awready,
                     snap_wready, snap_arready));

    // Finish both responses
    address_done = snap_awready;
    data_done = snap_wready;
    read_done = snap_arready;
    response_done = 1'b0;
    read_response_done = 1'b0;
    edge_count = 0;
    status = '1;
    while (!(response_done && read_response_done) && edge_count < 100) begin
      axi_wait_half(1'b0);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      s_axi_arvalid = !read_done;
      axi_to_sample(1'b0);
      edge_count++;
      if (snap_awvalid && snap_awready) address_done = 1'b1;
      if (snap_wvalid && snap_wready) data_done = 1'b1;
      if (snap_arvalid && snap_arready) read_done = 1'b1;
      if (snap_bvalid && snap_bready) response_done = 1'b1;
      if (snap_rvalid && snap_rready) begin
        read_response_done = 1'b1;
        status = snap_rdata;
      end
    end
    if (!(response_done && read_response_done)) fail("start after the core reset did not complete");
    if (status !== 32'h0)
      fail($sformatf("STATUS read in the first axi_clk cycle after the core reset returned 0x%08h", status));

    // Check that only the later start runs, and that the dropped one leaves no error
    wait_cycles(16);
    axi_read(ADDR_STATUS, status);
    if (commit_edge == 1 && status[2:0] !== 3'b000)
      fail($sformatf("STATUS 0x%08h after a start one clk edge after the core reset, expected it dropped", status));
    if (commit_edge == 2 && status[2:0] !== 3'b001)
      fail($sformatf("STATUS 0x%08h after a start two clk edges after the core reset, expected it taken", status));
  endtask

  // Steps run in one process, for the same reason as the AXI accesses. The tasks that the scenarios call only
  // hand their arguments over.
  typedef enum int {
    STEP_LOAD_CASE,
    STEP_PROGRAM_CASE,
    STEP_FINISH_PICTURE,
    STEP_CORE_RESET,
    STEP_CORE_RESET_START,
    STEP_CORE_RESET_SHORT,
    STEP_AXI_RESET,
    STEP_EXPECT_IDLE,
    STEP_CHECK_REGISTERS,
    STEP_CHECK_SAME_CYCLE
  } step_t;

  step_t step_kind;
  bit step_pending = 1'b0;
  string step_text;
  int step_number;
  bit step_flag;

  initial forever begin
    wait (step_pending);
    case (step_kind)
      STEP_LOAD_CASE: load_case_step(step_text);
      STEP_PROGRAM_CASE: program_case_step();
      STEP_FINISH_PICTURE: finish_picture_step();
      STEP_CORE_RESET: core_reset_pulse_step(step_number, step_flag);
      STEP_CORE_RESET_START: core_reset_start_step(step_number);
      STEP_CORE_RESET_SHORT: core_reset_short_step(step_number);
      STEP_AXI_RESET: axi_reset_pulse_step(step_number, step_flag);
      STEP_EXPECT_IDLE: expect_idle_step(step_text);
      STEP_CHECK_REGISTERS: check_registers_step();
      STEP_CHECK_SAME_CYCLE: check_same_cycle_step();
      default: fail("unknown step");
    endcase
    step_pending = 1'b0;
  end

  task automatic run_step(input step_t kind);
    step_kind = kind;
    step_pending = 1'b1;
    wait (!step_pending);
  endtask

  task automatic load_case(input string name);
    step_text = name;
    run_step(STEP_LOAD_CASE);
  endtask

  task automatic program_case();
    run_step(STEP_PROGRAM_CASE);
  endtask

  task automatic finish_picture();
    run_step(STEP_FINISH_PICTURE);
  endtask

  task automatic core_reset_pulse(input int length, input bit mid_picture);
    step_number = length;
    step_flag = mid_picture;
    run_step(STEP_CORE_RESET);
  endtask

  task automatic core_reset_start(input int commit_edge);
    step_number = commit_edge;
    run_step(STEP_CORE_RESET_START);
  endtask

  task automatic core_reset_short(input int delay);
    step_number = delay;
    run_step(STEP_CORE_RESET_SHORT);
  endtask

  task automatic axi_reset_pulse(input int length, input bit hold_start = 1'b0);
    step_number = length;
    step_flag = hold_start;
    run_step(STEP_AXI_RESET);
  endtask

  task automatic expect_idle(input string reason);
    step_text = reason;
    run_step(STEP_EXPECT_IDLE);
  endtask

  task automatic check_registers();
    run_step(STEP_CHECK_REGISTERS);
  endtask

  task automatic check_same_cycle();
    run_step(STEP_CHECK_SAME_CYCLE);
  endtask

  // Scenarios
  task automatic configure_random(input int row, input int request, input int ctu, input int field, input int hop);
    row_pattern = PATTERN_RANDOM;
    row_percent = row;
    request_pattern = PATTERN_RANDOM;
    request_percent = request;
    ctu_pattern = PATTERN_RANDOM;
    ctu_percent = ctu;
    field_pattern = PATTERN_RANDOM;
    field_percent = field;
    hop_pattern = PATTERN_RANDOM;
    hop_percent = hop;
    axi_random = 1'b1;
    axi_alternate_phase = 1'b1;
    poll_during_picture = 1'b1;
    random_latency = 1'b1;
    rewrite_parameters = 1'b1;
  endtask

  task automatic scenario_core_reset();
    load_case("small");
    program_case();

    // Reset in mid traffic after one start
    start_picture();
    wait_results(1);
    core_reset_pulse(40, 1'b1);
    stream_armed = 1'b1;
    expect_idle("after a core reset that followed one start");

    // Second start runs the whole picture
    start_picture();
    finish_picture();

    // Reset with no traffic after two starts
    core_reset_pulse(20, 1'b0);
    stream_armed = 1'b1;
    expect_idle("after a core reset that followed two starts");
    start_picture();
    finish_picture();

    // Reset with no traffic after three starts
    core_reset_pulse(20, 1'b0);
    stream_armed = 1'b1;
    expect_idle("after a core reset that followed three starts");

    // Starts in the first axi_clk cycle after a core reset: dropped, then taken
    core_reset_start(1);
    expect_idle("after a start dropped at the end of a core reset");
    core_reset_start(2);
    finish_picture();
    stream_armed = 1'b0;

    // Resets at random points of a picture with many fallback hops
    load_case("fallback_p8");
    program_case();
    for (int k = 0; k < 3; k++) begin
      start_picture();
      wait_results(range_random(random_axi, 1, 60));
      wait_cycles(range_random(random_axi, 0, 150));
      core_reset_pulse(range_random(random_axi, 32, 90), 1'b1);
      stream_armed = 1'b1;
      expect_idle("after a core reset in mid traffic");
    end
    start_picture();
    finish_picture();

    // One-cycle resets while the first blocks are admitted and their fallback centers are computed
    load_case("small");
    program_case();
    for (int delay = 0; delay < 4; delay++) begin
      start_picture();
      core_reset_short(delay);
      stream_armed = 1'b1;
      expect_idle("after a one-cycle core reset");
    end

    // Rewrite START_ROW in the write after the start, which must not reach the picture
    start_picture();
    axi_write(ADDR_START_ROW, 32'h0000_0003);
    finish_picture();
  endtask

  task automatic scenario_axi_reset();
    load_case("small");
    program_case();

    // Reset in mid traffic: the picture goes on with its shadow parameters
    start_picture();
    wait_results(1);
    axi_reset_pulse(12);
    finish_picture();
    expect_idle("after an AXI reset that followed one start");

    // Starts after the reset are neither lost nor doubled
    program_case();
    start_picture();
    finish_picture();
    start_picture();
    finish_picture();
    axi_reset_pulse(6);
    expect_idle("after an AXI reset that followed three starts");
    program_case();
    start_picture();
    finish_picture();
    axi_reset_pulse(6);
    expect_idle("after an AXI reset that followed four starts");

    // Start held through the reset, taken in the first cycle after it with the cleared parameters
    axi_reset_pulse(4, 1'b1);

    // Reset in mid traffic of a picture that starts below the first CTU row
    load_case("range");
    program_case();
    start_picture();
    wait_results(60);
    axi_reset_pulse(9);
    finish_picture();

    // Reset in mid traffic of a longer picture
    load_case("ties");
    program_case();
    start_picture();
    wait_results(40);
    axi_reset_pulse(20);
    finish_picture();
  endtask

  task automatic scenario_two_pictures(input string first, input string second);
    logic [31:0] status;
    load_case(first);
    program_case();
    start_picture();

    // A start while the picture runs is ignored
    wait_results(4);
    axi_write(ADDR_CONTROL, 32'h1);
    finish_picture();
    wait_cycles(100);
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) fail("a start written during the picture started another one");
    run_case(second);
  endtask

  // Several pictures with different parameters, back to back
  task automatic scenario_mixed();
    run_case("partial");
    run_case("range");
    run_case("small");
    run_case("fallback_m3");
    run_case("ring");
  endtask

  // Resets of either domain at random points of one long picture
  task automatic scenario_resets();
    load_case("workload");
    program_case();
    start_picture();
    for (int k = 1; k <= 3; k++) begin
      wait_results(k * 30 + range_random(random_axi, 0, 20));
      axi_reset_pulse(range_random(random_axi, 2, 30));
      program_case();
    end
    wait_results(130);
    core_reset_pulse(range_random(random_axi, 32, 90), 1'b1);
    stream_armed = 1'b1;
    expect_idle("after a core reset in the workload");
    start_picture();
    wait_results(20);
    axi_reset_pulse(3);

    // Reset the core in mid traffic again and restart in the first cycle that takes a start
    program_case();
    wait_results(60);
    core_reset_start(2);
    finish_picture();
    axi_reset_pulse(5, 1'b1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_row = seed * 32'h9E37_79B9 + 32'h1;
    random_request = seed * 32'h85EB_CA6B + 32'h2;
    random_ctu = seed * 32'hC2B2_AE35 + 32'h3;
    random_field = seed * 32'h27D4_EB2F + 32'h4;
    random_hop = seed * 32'h1656_67B1 + 32'h5;
    random_axi = seed * 32'hD3A2_646C + 32'h6;
    random_latency_state = seed * 32'hFD70_46C5 + 32'h7;
    row_pattern = PATTERN_ALWAYS;
    request_pattern = PATTERN_ALWAYS;
    ctu_pattern = PATTERN_ALWAYS;
    field_pattern = PATTERN_ALWAYS;
    hop_pattern = PATTERN_ALWAYS;
    row_percent = 100;
    request_percent = 100;
    ctu_percent = 100;
    field_percent = 100;
    hop_percent = 100;
    axi_random = 1'b0;
    axi_alternate_phase = 1'b0;
    poll_during_picture = 1'b0;
    random_latency = 1'b0;
    rewrite_parameters = 1'b0;
    watchdog_cycles = 400000;
    if (!$value$plusargs("trace=%d", trace_beats)) trace_beats = 0;
    if (!$value$plusargs("trace_axi=%d", trace_axi_cycles)) trace_axi_cycles = 0;
    $display("test %s, seed %0d", test_name, seed);

    // Load a case before reset so that the sources have data to hold
    load_case(test_name == "workload" || test_name == "random" ? "workload" : "small");

    // Hold both resets, then release them
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checks_enabled = 1'b1;
    repeat (12) @(negedge clk);
    axi_wait_half(1'b0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(4);
    $display("cycle %0d: resets released, clk period %0.3f ns", cycle, period_ns);

    case (test_name)
      "workload": begin
        $display({"covers: R1, R5 and R8 with the ports always ready, R7, S5, FIGURE cycles_per_hop and ",
                  "turnaround_cycles"});
        run_case("workload");
        $display("FIGURE cycles_per_hop %0.2f",
                 real'(last_result_cycle - first_result_cycle) / real'(result_count - 1));
      end
      "random": begin
        $display({"covers: R3 on every port, R10 with AXI accesses at both clk phases, the register map, rejected ",
                  "starts, a write and a read of one register in one cycle"});
        configure_random(range_random(random_row, 40, 90), range_random(random_request, 30, 90),
                         range_random(random_ctu, 30, 90), range_random(random_field, 30, 90),
                         range_random(random_hop, 30, 90));
        check_registers();
        check_same_cycle();
        run_case("workload");
      end
      "stalls": begin
        $display("covers: R1, R2 with hop_ready low for long stretches, R3, S4 with a partial last CTU row");
        configure_random(80, 80, 80, 80, 100);
        hop_pattern = PATTERN_LONG;
        check_registers();
        run_case("partial");
      end
      "backpressure": begin
        $display("covers: R3, R5 with win_req_ready low for long stretches, range failures, START_ROW 1");
        configure_random(80, 90, 80, 80, 80);
        request_pattern = PATTERN_LONG;
        run_case("range");
      end
      "fallback": begin
        $display("covers: R3, R6, R10, S1, D2 with a start written while busy, D3");
        configure_random(70, 70, 70, 70, 70);
        scenario_two_pictures("fallback_p8", "fallback_m3");
      end
      "ties": begin
        $display("covers: R1 with a 4-block picture, R3, D1");
        configure_random(60, 60, 60, 60, 60);
        run_case("ties");
        run_case("small");
      end
      "core_reset": begin
        $display({"covers: R1, R4 and S2 for the core reset alone in mid traffic and idle, S4, starts dropped and ",
                  "taken in the first axi_clk cycle after the reset, one-cycle resets during admission, START_ROW ",
                  "rewritten right after a start"});
        configure_random(75, 75, 75, 75, 75);
        rewrite_parameters = 1'b0;
        scenario_core_reset();
      end
      "axi_reset": begin
        $display({"covers: R1, R4 and S2 for the AXI reset alone in mid traffic and idle, an access and a start ",
                  "held into the first axi_clk cycle after the reset"});
        configure_random(75, 75, 75, 75, 75);
        rewrite_parameters = 1'b0;
        scenario_axi_reset();
      end
      "mixed": begin
        $display({"covers: R3 with every port at 15 to 45 percent, D2 with five pictures of different parameters ",
                  "back to back, S4, R8 with the field ring full and wrapped over both SRAMs, a tile 6 CTUs wide"});
        configure_random(range_random(random_row, 15, 45), range_random(random_request, 15, 45),
                         range_random(random_ctu, 15, 45), range_random(random_field, 15, 45),
                         range_random(random_hop, 15, 45));
        scenario_mixed();
      end
      "resets": begin
        $display({"covers: R4 and S2 on the workload with both slots busy, three AXI resets in one picture, core ",
                  "resets in the second CTU row, a start taken in the first cycle after a core reset in mid traffic"});
        configure_random(70, 70, 70, 70, 70);
        rewrite_parameters = 1'b0;
        scenario_resets();
      end
      "pressure": begin
        $display("covers: R2 and R5 together, with hop_ready and win_req_ready low for long stretches, R3");
        configure_random(60, 90, 60, 60, 100);
        request_pattern = PATTERN_LONG;
        hop_pattern = PATTERN_LONG;
        run_case("workload");
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("edges checked in reset: core %0d, AXI %0d", core_reset_edges, axi_reset_edges);
    $display("results held by hop_ready: %0d edges, longest %0d; requests held by win_req_ready: %0d edges, longest %0d",
             hop_stall_edges, hop_stall_longest, request_stall_edges, request_stall_longest);
    $display("input beats waiting for ready: window rows %0d, CTU %0d, field %0d edges", row_wait_edges,
             ctu_wait_edges, field_wait_edges);
    if (turnaround_worst >= 0) $display("FIGURE turnaround_cycles %0d", turnaround_worst);
    $display("AXI transactions at phase 0: %0d, at phase 1: %0d", axi_phase_count[0], axi_phase_count[1]);
    bench_done = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
