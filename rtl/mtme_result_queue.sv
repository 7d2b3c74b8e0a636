// Hop result queue

module mtme_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reserve,
  output logic        reserve_ok,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        empty,
  output logic        hop_sent,
  output logic [63:0] hop_data,
  output logic        hop_valid,
  input  logic        hop_ready
);

  logic [59:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  stored;
  logic [1:0]  reserved;
  logic        load;
  logic        pop;
  logic        transfer;

  assign load = !hop_valid || hop_ready;
  assign pop = load && (stored != 2'd0);
  assign transfer = hop_valid && hop_ready;

  // Count entries from reservation until they leave the port
  // The two queue entries and the output register give room for three results.
  assign reserve_ok = reserved != 2'd3;
  assign empty = reserved == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 2'd0;
    end else if (reserve && !transfer) begin
      reserved <= reserved + 2'd1;
    end else if (transfer && !reserve) begin
      reserved <= reserved - 2'd1;
    end
  end

  // Queue storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {push_data[63:18], push_data[15:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      stored <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        stored <= stored + 2'd1;
      end else if (pop && !push) begin
        stored <= stored - 2'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
    end else if (load) begin
      hop_valid <= stored != 2'd0;
    end
  end

  // Drive the fraction bits of both vectors as constants
  assign hop_data[1:0] = 2'b00;
  assign hop_data[17:16] = 2'b00;

  always_ff @(posedge clk) begin
    if (pop) begin
      hop_data[63:18] <= entry[read_pointer][59:14];
      hop_data[15:2] <= entry[read_pointer][13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_sent <= 1'b0;
    end else begin
      hop_sent <= transfer;
    end
  end

endmodule
