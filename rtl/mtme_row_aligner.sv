// Reference row aligner

module mtme_row_aligner #(
  parameter int ENGINES = 13,
  parameter int PASSES = 1,
  parameter int BASE = 0,
  parameter int PIXELS = 28
) (
  input  logic                clk,
  input  logic [1:0]          col_offset,
  input  logic                pass,
  input  logic [255:0]        row_in,
  output logic [8*PIXELS-1:0] row_out
);

  localparam int SHIFTS = 4 * PASSES;

  logic [SHIFTS-1:0]   shift_select;
  logic [8*PIXELS-1:0] shifted;

  // Pixel distance of one shift choice: column offset plus the pass start
  function automatic int shift_amount(input int choice);
    return (choice % 4) + ENGINES * (choice / 4);
  endfunction

  // Decode the shift together with the read, one cycle ahead of its data
  always_ff @(posedge clk) begin
    for (int s = 0; s < SHIFTS; s++) begin
      shift_select[s] <= (col_offset == 2'(s % 4)) && (pass == (s >= 4));
    end
  end

  // Shift the SRAM row by a one-hot select
  always_comb begin
    shifted = '0;
    for (int s = 0; s < SHIFTS; s++) begin
      for (int j = 0; j < PIXELS; j++) begin
        shifted[8*j +: 8] = shifted[8*j +: 8] | ({8{shift_select[s]}} & row_in[8*(BASE+j+shift_amount(s)) +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    row_out <= shifted;
  end

endmodule
