// SAD engine

module mtme_sad_engine (
  input  logic         clk,
  input  logic         clear,
  input  logic [127:0] reference_pixels,
  input  logic [127:0] current_pixels,
  output logic [15:0]  sad
);

  logic [15:0][7:0] difference;
  logic [13:0] negative;
  logic [11:0] level0 [16];
  logic [11:0] level1 [11];
  logic [11:0] level2 [8];
  logic [11:0] level3 [6];
  logic [11:0] level4 [4];
  logic [11:0] level5 [3];
  logic [11:0] row_sum;
  logic [11:0] row_carry;
  logic [11:0] partial_sum;
  logic [11:0] partial_carry;
  logic [15:0] base;
  logic [15:0] merged_sum;
  logic [15:0] merged_carry;
  logic [15:0] accumulator;

  // Three to two compressor; the free low bit of the shifted carry word takes one correction bit
  function automatic logic [23:0] compress(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c,
                                           input logic carry_in);
    logic [11:0] sum;
    logic [11:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), carry_in};
    return {carry, sum};
  endfunction

  // Take the differences; fourteen keep the one's complement of a negative result and add its one in the tree
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic [8:0] forward;
      logic [8:0] backward;
      forward = {1'b0, reference_pixels[8*i +: 8]} - {1'b0, current_pixels[8*i +: 8]};
      backward = {1'b0, current_pixels[8*i +: 8]} - {1'b0, reference_pixels[8*i +: 8]};
      if (i < 14) begin
        difference[i] <= forward[7:0] ^ {8{forward[8]}};
        negative[i] <= forward[8];
      end else begin
        difference[i] <= forward[8] ? backward[7:0] : forward[7:0];
      end
    end
  end

  // Reduce sixteen differences to a sum and a carry word
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level0[i] = {4'd0, difference[i]};
    end
    for (int i = 0; i < 5; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(level0[3*i], level0[3*i+1], level0[3*i+2], negative[i]);
    end
    level1[10] = level0[15];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2], negative[5+i]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2], negative[8+i]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2], negative[10+i]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2], negative[12]);
    level5[2] = level4[3];
    {row_carry, row_sum} = compress(level5[0], level5[1], level5[2], negative[13]);
  end

  always_ff @(posedge clk) begin
    partial_sum <= row_sum;
    partial_carry <= row_carry;
  end

  // Merge the row into the running sum; a row sum never exceeds 4080, so no carry is lost
  always_comb begin
    base = clear ? 16'd0 : accumulator;
    merged_sum = base ^ {4'd0, partial_sum} ^ {4'd0, partial_carry};
    merged_carry = {(base[14:0] & {3'd0, partial_sum}) | (base[14:0] & {3'd0, partial_carry}) | ({3'd0, partial_sum} & {3'd0, partial_carry}), 1'b0};
  end

  always_ff @(posedge clk) begin
    accumulator <= merged_sum + merged_carry;
  end

  assign sad = accumulator;

endmodule
