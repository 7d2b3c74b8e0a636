// Co-located field loader

module mtme_field_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         picture_begin,
  input  logic [13:0]  picture_blocks,

  // pin gate
  input  logic         pin_valid,
  input  logic         pin_ready,
  output logic         pin_accept,

  // entries from the input port
  input  logic [63:0]  field_data,
  input  logic         field_valid,
  output logic         field_ready,

  // field SRAMs
  output logic [1:0]   sram_enable,
  output logic [1:0]   sram_write,
  output logic [7:0]   sram0_address,
  output logic [7:0]   sram1_address,
  output logic [63:0]  sram_write_data,
  input  logic [63:0]  sram0_read_data,
  input  logic [63:0]  sram1_read_data,

  // entry of the next block
  output logic         entry_valid,
  output logic [37:0]  entry_data,
  input  logic         entry_pop
);

  logic [13:0] entries_left;
  logic        pin_transfer;
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  stored;
  logic        full;
  logic        read_issue;
  logic        write_blocked;
  logic        write;
  logic        head_loading;
  logic        head_select;
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;

  // Admit exactly the picture's entries at the pin
  assign pin_transfer = pin_valid && pin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_left <= 14'd0;
      pin_accept <= 1'b0;
    end else if (picture_begin) begin
      entries_left <= picture_blocks;
      pin_accept <= picture_blocks != 14'd0;
    end else if (pin_transfer) begin
      entries_left <= entries_left - 14'd1;
      if (entries_left == 14'd1) begin
        pin_accept <= 1'b0;
      end
    end
  end

  // Ring of 512 entries over both SRAMs
  assign stored = write_pointer - read_pointer;
  assign full = stored[9];
  assign read_issue = !entry_valid && !head_loading && (stored != 10'd0);
  assign write_blocked = read_issue && (read_pointer[8] == write_pointer[8]);
  assign field_ready = !full && !write_blocked;
  assign write = field_valid && field_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // SRAM ports
  assign read_slot[0] = read_issue && !read_pointer[8];
  assign read_slot[1] = read_issue && read_pointer[8];
  assign write_slot[0] = write && !write_pointer[8];
  assign write_slot[1] = write && write_pointer[8];

  assign sram_enable = read_slot | write_slot;
  assign sram_write = write_slot;
  assign sram0_address = read_slot[0] ? read_pointer[7:0] : write_pointer[7:0];
  assign sram1_address = read_slot[1] ? read_pointer[7:0] : write_pointer[7:0];
  assign sram_write_data = field_data;

  // Prefetch the head entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loading <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      head_loading <= read_issue;
      if (head_loading) begin
        entry_valid <= 1'b1;
      end else if (entry_pop) begin
        entry_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      head_select <= read_pointer[8];
    end
  end

  always_ff @(posedge clk) begin
    if (head_loading) begin
      entry_data <= head_select ? sram1_read_data[37:0] : sram0_read_data[37:0];
    end
  end

endmodule
