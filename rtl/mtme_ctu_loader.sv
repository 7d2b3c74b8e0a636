// CTU loader

module mtme_ctu_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         picture_start,
  input  logic         picture_begin,
  input  logic [4:0]   width_ctus,
  input  logic [7:0]   height_blocks,
  input  logic [5:0]   start_row,
  output logic [13:0]  picture_blocks,

  // pin gate
  input  logic         pin_valid,
  input  logic         pin_ready,
  output logic         pin_accept,

  // beats from the input port
  input  logic [127:0] beat_data,
  input  logic         beat_valid,
  output logic         beat_ready,

  // CTU SRAMs
  output logic [1:0]   sram_enable,
  output logic [1:0]   sram_write,
  output logic [7:0]   sram0_address,
  output logic [7:0]   sram1_address,
  output logic [127:0] sram_write_data,
  input  logic [127:0] sram0_read_data,
  input  logic [127:0] sram1_read_data,

  // datapath reads
  input  logic         read_enable,
  input  logic         read_select,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  // next block to admit
  output logic         block_valid,
  output logic         block_ctu_sel,
  output logic [3:0]   block_number,
  output logic [10:0]  block_x,
  output logic [11:0]  block_y,
  output logic [8:0]   block_index,
  output logic         block_last,
  input  logic         block_admit,

  // retirement
  input  logic         block_retired,
  input  logic         retired_ctu_sel
);

  logic [7:0]  height_less_one;
  logic [5:0]  last_row;
  logic [1:0]  last_row_blocks;
  logic [7:0]  picture_block_rows;
  logic [11:0] picture_strips;
  logic [17:0] beats_left;
  logic        pin_transfer;

  logic        load_sel;
  logic [7:0]  load_beat;
  logic [4:0]  load_ctu_x;
  logic [5:0]  load_row;
  logic [1:0]  load_rows_less_one;
  logic        load_last_beat;
  logic        write;

  logic [1:0]  occupied;
  logic [1:0]  admit_ready;
  logic [1:0][1:0] ctu_last_row;
  logic [3:0]  ctu_last_block [2];
  logic [3:0]  retired_count [2];

  logic        admit_sel;
  logic [3:0]  admit_block;
  logic [4:0]  admit_ctu_x;
  logic [5:0]  admit_row;
  logic [8:0]  admit_index;
  logic [1:0]  admit_rows_less_one;
  logic        admit_last_in_ctu;
  logic        admit_last_in_row;

  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic        read_select_q;

  // Picture geometry
  assign height_less_one = height_blocks - 8'd1;
  assign last_row = height_less_one[7:2];
  assign last_row_blocks = height_less_one[1:0];
  assign picture_block_rows = height_blocks - {start_row, 2'b00};
  assign picture_strips = width_ctus * picture_block_rows;

  always_ff @(posedge clk) begin
    if (picture_start) begin
      picture_blocks <= {picture_strips, 2'b00};
    end
  end

  // Admit exactly the picture's beats at the pin
  assign pin_transfer = pin_valid && pin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 18'd0;
      pin_accept <= 1'b0;
    end else if (picture_begin) begin
      beats_left <= {picture_blocks, 4'b0000};
      pin_accept <= picture_blocks != 14'd0;
    end else if (pin_transfer) begin
      beats_left <= beats_left - 18'd1;
      if (beats_left == 18'd1) begin
        pin_accept <= 1'b0;
      end
    end
  end

  // Load side
  assign load_rows_less_one = (load_row == last_row) ? last_row_blocks : 2'd3;
  assign load_last_beat = load_beat == {load_rows_less_one, 6'h3F};
  assign beat_ready = !occupied[load_sel];
  assign write = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_sel <= 1'b0;
      load_beat <= 8'd0;
      load_ctu_x <= 5'd0;
      load_row <= 6'd0;
    end else if (picture_begin) begin
      load_sel <= 1'b0;
      load_beat <= 8'd0;
      load_ctu_x <= 5'd0;
      load_row <= start_row;
    end else if (write && load_last_beat) begin
      load_sel <= !load_sel;
      load_beat <= 8'd0;
      if (load_ctu_x == width_ctus - 5'd1) begin
        load_ctu_x <= 5'd0;
        load_row <= load_row + 6'd1;
      end else begin
        load_ctu_x <= load_ctu_x + 5'd1;
      end
    end else if (write) begin
      load_beat <= load_beat + 8'd1;
    end
  end

  // CTU SRAM ownership, freed when every block of its CTU has retired
  for (genvar s = 0; s < 2; s++) begin : g_ctu_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[s] <= 1'b0;
        admit_ready[s] <= 1'b0;
        retired_count[s] <= 4'd0;
      end else begin
        if (write && load_last_beat && (load_sel == s)) begin
          occupied[s] <= 1'b1;
          admit_ready[s] <= 1'b1;
        end else if (block_retired && (retired_ctu_sel == s) && (retired_count[s] == ctu_last_block[s])) begin
          occupied[s] <= 1'b0;
        end
        if (block_admit && admit_last_in_ctu && (admit_sel == s)) begin
          admit_ready[s] <= 1'b0;
        end
        if (block_retired && (retired_ctu_sel == s)) begin
          if (retired_count[s] == ctu_last_block[s]) begin
            retired_count[s] <= 4'd0;
          end else begin
            retired_count[s] <= retired_count[s] + 4'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write && load_last_beat && (load_sel == s)) begin
        ctu_last_row[s] <= load_rows_less_one;
      end
    end

    assign ctu_last_block[s] = {ctu_last_row[s], 2'b11};
  end

  // Admission side
  assign admit_rows_less_one = (admit_row == last_row) ? last_row_blocks : 2'd3;
  assign admit_last_in_ctu = admit_block == {admit_rows_less_one, 2'b11};
  assign admit_last_in_row = admit_ctu_x == width_ctus - 5'd1;

  assign block_valid = admit_ready[admit_sel];
  assign block_ctu_sel = admit_sel;
  assign block_number = admit_block;
  assign block_x = {admit_ctu_x, admit_block[1:0], 4'b0000};
  assign block_y = {admit_row, admit_block[3:2], 4'b0000};
  assign block_index = admit_index;
  assign block_last = admit_last_in_ctu && admit_last_in_row && (admit_row == last_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_sel <= 1'b0;
      admit_block <= 4'd0;
      admit_ctu_x <= 5'd0;
      admit_row <= 6'd0;
      admit_index <= 9'd0;
    end else if (picture_begin) begin
      admit_sel <= 1'b0;
      admit_block <= 4'd0;
      admit_ctu_x <= 5'd0;
      admit_row <= start_row;
      admit_index <= 9'd0;
    end else if (block_admit && admit_last_in_ctu) begin
      admit_sel <= !admit_sel;
      admit_block <= 4'd0;
      if (admit_last_in_row) begin
        admit_ctu_x <= 5'd0;
        admit_row <= admit_row + 6'd1;
        admit_index <= 9'd0;
      end else begin
        admit_ctu_x <= admit_ctu_x + 5'd1;
        admit_index <= admit_index + 9'd1;
      end
    end else if (block_admit) begin
      admit_block <= admit_block + 4'd1;
      admit_index <= admit_index + 9'd1;
    end
  end

  // SRAM ports, datapath reads first
  assign read_slot[0] = read_enable && !read_select;
  assign read_slot[1] = read_enable && read_select;
  assign write_slot[0] = write && !load_sel;
  assign write_slot[1] = write && load_sel;

  assign sram_enable = read_slot | write_slot;
  assign sram_write = write_slot & ~read_slot;
  assign sram0_address = read_slot[0] ? read_address : load_beat;
  assign sram1_address = read_slot[1] ? read_address : load_beat;
  assign sram_write_data = beat_data;

  // Read data select
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select_q <= read_select;
    end
  end

  assign read_data = read_select_q ? sram1_read_data : sram0_read_data;

endmodule
