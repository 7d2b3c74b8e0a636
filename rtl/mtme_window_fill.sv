// Window buffer fill

module mtme_window_fill (
  input  logic         clk,
  input  logic         rst_n,

  // requests sent, in order
  input  logic         request_push,
  input  logic [1:0]   request_buffer,

  // rows from the input port
  input  logic [255:0] row_data,
  input  logic         row_valid,
  output logic         row_ready,

  // datapath reads
  input  logic         busy_slot_valid,
  input  logic         busy_slot,
  input  logic         read_enable,
  input  logic         read_select,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  // complete buffers
  output logic         window_complete,
  output logic         window_slot,

  // window SRAMs
  output logic [1:0]   sram_enable,
  output logic [1:0]   sram_write,
  output logic [5:0]   sram0_address,
  output logic [5:0]   sram1_address,
  output logic [255:0] sram_write_data,
  input  logic [255:0] sram0_read_data,
  input  logic [255:0] sram1_read_data
);

  logic [1:0] pending [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] outstanding;
  logic [4:0] row;
  logic       head_slot;
  logic       head_half;
  logic       reading;
  logic       write;
  logic       last_row;
  logic [1:0] read_slot;
  logic [1:0] write_slot;
  logic [5:0] write_address;
  logic       read_select_q;

  assign head_slot = pending[read_pointer][1];
  assign head_half = pending[read_pointer][0];

  // Hold rows back while the datapath reads the head's SRAM
  assign reading = (busy_slot_valid && (busy_slot == head_slot)) || (read_enable && (read_select == head_slot));
  assign row_ready = (outstanding != 2'd0) && !reading;
  assign write = row_valid && row_ready;
  assign last_row = row == 5'd23;

  // Queue the buffer ids of sent requests
  // Two entries are enough, because a slot requests its next window only after its hop has run.
  always_ff @(posedge clk) begin
    if (request_push) begin
      pending[write_pointer] <= request_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      outstanding <= 2'd0;
      row <= 5'd0;
    end else begin
      if (request_push) begin
        write_pointer <= !write_pointer;
      end
      if (write && last_row) begin
        read_pointer <= !read_pointer;
        row <= 5'd0;
      end else if (write) begin
        row <= row + 5'd1;
      end
      if (request_push && !(write && last_row)) begin
        outstanding <= outstanding + 2'd1;
      end else if (!request_push && write && last_row) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_complete <= 1'b0;
    end else begin
      window_complete <= write && last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (write && last_row) begin
      window_slot <= head_slot;
    end
  end

  // SRAM ports, datapath reads first
  assign read_slot[0] = read_enable && !read_select;
  assign read_slot[1] = read_enable && read_select;
  assign write_slot[0] = write && !head_slot;
  assign write_slot[1] = write && head_slot;
  assign write_address = {head_half, row};

  assign sram_enable = read_slot | write_slot;
  assign sram_write = write_slot & ~read_slot;
  assign sram0_address = read_slot[0] ? read_address : write_address;
  assign sram1_address = read_slot[1] ? read_address : write_address;
  assign sram_write_data = row_data;

  // Read data select
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select_q <= read_select;
    end
  end

  assign read_data = read_select_q ? sram1_read_data : sram0_read_data;

endmodule
