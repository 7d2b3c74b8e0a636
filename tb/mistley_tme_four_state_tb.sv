// Mistley-TME four-state reset testbench

`timescale 1ns/1ps

module mistley_tme_four_state_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TARGET_DIST = 12'h00C;
  localparam logic [11:0] ADDR_SAD_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_TILE_SIZE = 12'h014;
  localparam logic [11:0] ADDR_HOP_COUNT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4D544D45;
  localparam int RESET_CYCLES = 10;
  localparam int BLOCKS = 4;
  localparam int TIMEOUT_CYCLES = 6000;
  localparam int MAX_ERRORS = 5;

  // Clocks, resets and ports, every input driven from time 0
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [255:0] win_row_data = {8{32'h5A3C_96E1}};
  logic win_row_valid = 1'b0;
  logic win_row_ready;
  logic [47:0] win_req_data;
  logic win_req_valid;
  logic win_req_ready = 1'b1;
  logic [127:0] ctu_data = {4{32'hC3A5_0F1E}};
  logic ctu_valid = 1'b0;
  logic ctu_ready;
  logic [63:0] fld_data = 64'h0;
  logic fld_valid = 1'b0;
  logic fld_ready;
  logic [63:0] hop_data;
  logic hop_valid;
  logic hop_ready = 1'b1;

  logic [11:0] s_axi_awaddr = 12'h0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 12'h0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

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

  int cycle = 0;
  int errors = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  // Clocks: axi_clk is clk divided by two, rising edges aligned
  initial begin
    forever begin
      #0.471;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.470;
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("FOUR-STATE FAIL");
      $finish;
    end
  endtask

  // Check every control output between the edges, and the data of every valid beat
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(win_row_ready)) fail($sformatf("win_row_ready is %b", win_row_ready));
      if ($isunknown(win_req_valid)) fail($sformatf("win_req_valid is %b", win_req_valid));
      if ($isunknown(ctu_ready)) fail($sformatf("ctu_ready is %b", ctu_ready));
      if ($isunknown(fld_ready)) fail($sformatf("fld_ready is %b", fld_ready));
      if ($isunknown(hop_valid)) fail($sformatf("hop_valid is %b", hop_valid));
      if ($isunknown(s_axi_awready)) fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if ($isunknown(s_axi_wready)) fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if ($isunknown(s_axi_bvalid)) fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      if ($isunknown(s_axi_bresp)) fail($sformatf("s_axi_bresp is %b", s_axi_bresp));
      if ($isunknown(s_axi_arready)) fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if ($isunknown(s_axi_rvalid)) fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      if ($isunknown(s_axi_rresp)) fail($sformatf("s_axi_rresp is %b", s_axi_rresp));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (win_req_valid === 1'b1 && $isunknown(win_req_data)) fail($sformatf("win_req_data is %h", win_req_data));
      if (hop_valid === 1'b1 && $isunknown(hop_data)) fail($sformatf("hop_data is %h", hop_data));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) fail($sformatf("s_axi_rdata is %h", s_axi_rdata));
    end
  end

  // Fetch unit: 24 rows for every request, in order
  int rows_owed = 0;
  int rows_taken = 0;
  int requests = 0;

  always @(posedge clk) begin
    if (win_req_valid === 1'b1 && win_req_ready) begin
      rows_owed += 24;
      requests++;
    end
    if (win_row_valid && win_row_ready === 1'b1) begin
      rows_owed -= 1;
      rows_taken++;
    end
  end

  // Change a beat's data only once it is taken
  always @(negedge clk) begin
    win_row_data = {32{8'(rows_taken * 7 + 3)}};
    win_row_valid = rst_n && rows_owed > 0;
  end

  // CTU and field sources, armed at the picture start
  bit streams_on = 1'b0;
  int beats_taken = 0;
  int entries_taken = 0;
  int results = 0;

  always @(posedge clk) begin
    if (ctu_valid && ctu_ready === 1'b1) beats_taken++;
    if (fld_valid && fld_ready === 1'b1) entries_taken++;
    if (hop_valid === 1'b1 && hop_ready) results++;
  end

  always @(negedge clk) begin
    ctu_data = {16{8'(beats_taken * 3 + 1)}};
    ctu_valid = streams_on && beats_taken < 16 * BLOCKS;
    fld_valid = streams_on && entries_taken < BLOCKS;
  end

  // Reach the clk falling edge just before the next axi_clk rising edge
  task automatic axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    int count;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    count = 0;
    axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!response_done && count < 50) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      if (s_axi_bvalid === 1'b1) response_done = 1'b1;
      axi_edge();
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      count++;
    end
    if (!response_done) fail($sformatf("write of 0x%03h got no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit response_done;
    int count;
    address_done = 1'b0;
    response_done = 1'b0;
    count = 0;
    data = 'x;
    axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!response_done && count < 50) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        response_done = 1'b1;
        data = s_axi_rdata;
      end
      axi_edge();
      s_axi_arvalid = !address_done;
      count++;
    end
    if (!response_done) fail($sformatf("read of 0x%03h got no response", address));
  endtask

  initial begin
    logic [31:0] value;

    // Hold both resets with every input driven
    $display("four-state: both resets held for %0d clk cycles", RESET_CYCLES);
    repeat (4) @(negedge clk);
    checking = 1'b1;
    $display("cycle %0d: checking control outputs from here on", cycle);
    repeat (RESET_CYCLES - 4) @(negedge clk);
    axi_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("cycle %0d: resets released", cycle);
    repeat (20) @(negedge clk);

    // Read the ID and start a picture of one CTU of 4 blocks, one hop each
    axi_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    axi_write(ADDR_TARGET_DIST, 32'h1);
    axi_write(ADDR_SAD_THRESHOLD, 32'hFFFF);
    axi_write(ADDR_TILE_SIZE, 32'h0001_0001);
    streams_on = 1'b1;
    axi_write(ADDR_CONTROL, 32'h1);
    axi_read(ADDR_STATUS, value);
    $display("cycle %0d: picture started, STATUS %h", cycle, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %h after the start, expected busy", value));

    // Run the picture to its last result
    while (results < BLOCKS && cycle < TIMEOUT_CYCLES) @(negedge clk);
    $display("cycle %0d: %0d results, %0d requests, %0d window rows, %0d CTU beats, %0d field entries", cycle,
             results, requests, rows_taken, beats_taken, entries_taken);
    if (results != BLOCKS) fail($sformatf("%0d of %0d results before the timeout", results, BLOCKS));
    repeat (20) @(negedge clk);
    axi_read(ADDR_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %h after the picture, expected idle", value));
    axi_read(ADDR_HOP_COUNT, value);
    if (value !== BLOCKS) fail($sformatf("HOP_COUNT reads %h after the picture", value));

    $display("four-state: %0d clk cycles checked, %0d errors", checked_cycles, errors);
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
