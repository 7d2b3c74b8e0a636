// Search read sequencer

module mtme_read_sequencer #(
  parameter int PASSES = 1
) (
  input  logic       clk,
  input  logic       rst_n_q,
  input  logic       start,
  input  logic       slot,
  input  logic       half,
  input  logic [1:0] col_offset,
  input  logic       ctu_sel,
  input  logic [3:0] ctu_block,
  output logic       ready,
  output logic       hop_load,
  output logic       reading,
  output logic       win_rd_sel,
  output logic [5:0] win_rd_addr,
  output logic       ctu_rd_sel,
  output logic [7:0] ctu_rd_addr,
  output logic       last_read,
  output logic       row_first,
  output logic       row_last,
  output logic [1:0] col_offset_q,
  output logic [3:0] dy_index,
  output logic       pass,
  output logic       first_pass,
  output logic       last_pass,
  output logic       pass_update
);

  logic [3:0] row;
  logic [3:0] block_q;
  logic       pass_end;

  assign ready = ~reading;
  assign hop_load = start & ~reading;
  assign row_first = reading & (row == 4'd0);
  assign row_last = reading & (row == 4'd15);
  assign first_pass = (dy_index == 4'd0) & ~pass;
  assign pass_end = (PASSES == 1) | pass;
  assign last_pass = (dy_index == 4'd8) & pass_end;
  assign ctu_rd_addr = {block_q, row};

  // Step rows, then passes, then candidate rows
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      reading <= 1'b0;
      row <= '0;
      dy_index <= '0;
      win_rd_addr <= '0;
      win_rd_sel <= 1'b0;
      ctu_rd_sel <= 1'b0;
      block_q <= '0;
      col_offset_q <= '0;
      last_read <= 1'b0;
      pass_update <= 1'b0;
    end else begin
      last_read <= 1'b0;
      pass_update <= 1'b0;
      if (hop_load) begin
        reading <= 1'b1;
        row <= '0;
        dy_index <= '0;
        win_rd_addr <= {half, 5'd0};
        win_rd_sel <= slot;
        ctu_rd_sel <= ctu_sel;
        block_q <= ctu_block;
        col_offset_q <= col_offset;
        pass_update <= 1'b1;
      end else if (reading) begin
        row <= row + 4'd1;
        win_rd_addr <= win_rd_addr + 6'd1;
        last_read <= (row == 4'd14) & last_pass;
        if (row == 4'd15) begin
          if (last_pass) begin
            reading <= 1'b0;
          end else begin
            pass_update <= 1'b1;
          end
          if (pass_end) begin
            dy_index <= dy_index + 4'd1;
            win_rd_addr <= win_rd_addr - 6'd14;
          end else begin
            win_rd_addr <= win_rd_addr - 6'd15;
          end
        end
      end
    end
  end

  // Alternate the two passes of each candidate row
  if (PASSES > 1) begin : g_passes
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        pass <= 1'b0;
      end else if (hop_load) begin
        pass <= 1'b0;
      end else if (reading & (row == 4'd15)) begin
        pass <= ~pass;
      end
    end
  end else begin : g_single
    assign pass = 1'b0;
  end

endmodule
