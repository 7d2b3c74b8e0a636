// AXI4-Lite register slave

module mtme_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n_q,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        start_toggle,
  output logic [4:0]  reg_target_dist,
  output logic [15:0] reg_sad_threshold,
  output logic [4:0]  reg_width_ctus,
  output logic [7:0]  reg_height_blocks,
  output logic [5:0]  reg_start_row,

  input  logic        busy,
  input  logic        core_reset,
  input  logic        param_error,
  input  logic [3:0]  turnaround_max,
  input  logic [31:0] hop_count,
  input  logic [31:0] block_count,
  input  logic [31:0] fallback_count
);

  // Register word addresses
  localparam logic [9:0] ID_WORD             = 10'h000;
  localparam logic [9:0] CONTROL_WORD        = 10'h001;
  localparam logic [9:0] STATUS_WORD         = 10'h002;
  localparam logic [9:0] TARGET_DIST_WORD    = 10'h003;
  localparam logic [9:0] SAD_THRESHOLD_WORD  = 10'h004;
  localparam logic [9:0] TILE_SIZE_WORD      = 10'h005;
  localparam logic [9:0] START_ROW_WORD      = 10'h006;
  localparam logic [9:0] TURNAROUND_MAX_WORD = 10'h007;
  localparam logic [9:0] HOP_COUNT_WORD      = 10'h008;
  localparam logic [9:0] BLOCK_COUNT_WORD    = 10'h009;
  localparam logic [9:0] FALLBACK_COUNT_WORD = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h4D544D45;

  logic        address_held;
  logic        data_held;
  logic [9:0]  held_word;
  logic [23:0] held_data;
  logic        address_accept;
  logic        data_accept;
  logic        write_commit;
  logic [9:0]  write_word;
  logic [23:0] write_data;
  logic        read_accept;
  logic [31:0] read_value;

  // Handshakes
  assign s_axi_awready = !address_held & axi_rst_n_q;
  assign s_axi_wready = !data_held & axi_rst_n_q;
  assign s_axi_arready = !s_axi_rvalid & axi_rst_n_q;
  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Commit a write at the edge that completes address and data
  // Both stay held until the response is taken, which keeps awready and wready low.
  assign write_commit = (address_held | address_accept) & (data_held | data_accept) & !s_axi_bvalid;
  assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata[23:0];

  // Track the write channels
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_q) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else if (s_axi_bvalid & s_axi_bready) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      if (address_accept) begin
        address_held <= 1'b1;
      end
      if (data_accept) begin
        data_held <= 1'b1;
      end
      if (write_commit) begin
        s_axi_bvalid <= 1'b1;
      end
    end
  end

  // Hold whichever half arrives first
  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      held_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (data_accept) begin
      held_data <= s_axi_wdata[23:0];
    end
  end

  // Write the registers
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_q) begin
      start_toggle <= 1'b0;
      reg_target_dist <= '0;
      reg_sad_threshold <= '0;
      reg_width_ctus <= '0;
      reg_height_blocks <= '0;
      reg_start_row <= '0;
    end else if (write_commit) begin
      case (write_word)
        CONTROL_WORD: begin
          start_toggle <= start_toggle ^ write_data[0];
        end
        TARGET_DIST_WORD: begin
          reg_target_dist <= write_data[4:0];
        end
        SAD_THRESHOLD_WORD: begin
          reg_sad_threshold <= write_data[15:0];
        end
        TILE_SIZE_WORD: begin
          reg_width_ctus <= write_data[4:0];
          reg_height_blocks <= write_data[23:16];
        end
        START_ROW_WORD: begin
          reg_start_row <= write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Select the read data
  always_comb begin
    case (s_axi_araddr[11:2])
      ID_WORD: read_value = ID_VALUE;
      STATUS_WORD: read_value = {29'd0, param_error, core_reset, busy};
      TARGET_DIST_WORD: read_value = {27'd0, reg_target_dist};
      SAD_THRESHOLD_WORD: read_value = {16'd0, reg_sad_threshold};
      TILE_SIZE_WORD: read_value = {8'd0, reg_height_blocks, 11'd0, reg_width_ctus};
      START_ROW_WORD: read_value = {26'd0, reg_start_row};
      TURNAROUND_MAX_WORD: read_value = {28'd0, turnaround_max};
      HOP_COUNT_WORD: read_value = hop_count;
      BLOCK_COUNT_WORD: read_value = block_count;
      FALLBACK_COUNT_WORD: read_value = fallback_count;
      default: read_value = 32'd0;
    endcase
  end

  // Answer reads
  // The data is taken at the address handshake, so a write committed at the same edge is not yet visible.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n_q) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
