// Minimum key select

module mtme_min_select #(
  parameter int COUNT = 4,
  parameter int WIDTH = 31
) (
  input  logic [COUNT*WIDTH-1:0] keys,
  input  logic [COUNT-1:0]       valid,
  output logic [COUNT-1:0]       winner
);

  logic [COUNT*COUNT-1:0] not_above;

  // Compare every pair once
  always_comb begin
    not_above = '0;
    for (int i = 0; i < COUNT; i++) begin
      for (int j = i + 1; j < COUNT; j++) begin
        not_above[COUNT*i+j] = keys[WIDTH*i +: WIDTH] <= keys[WIDTH*j +: WIDTH];
      end
    end
  end

  // Keep the candidate that no valid key beats; the lower position wins a tie
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      winner[i] = valid[i];
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] & (~valid[j] | ~not_above[COUNT*j+i]);
      end
      for (int j = i + 1; j < COUNT; j++) begin
        winner[i] = winner[i] & (~valid[j] | not_above[COUNT*i+j]);
      end
    end
  end

endmodule
