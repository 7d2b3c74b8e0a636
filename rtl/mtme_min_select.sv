// Minimum key select

module mtme_min_select #(
  parameter int COUNT = 4,
  parameter int WIDTH = 31
) (
  input  logic [COUNT*WIDTH-1:0] keys,
  input  logic [COUNT-1:0]       valid,
  output logic [COUNT-1:0]       winner
);

  for (genvar i = 0; i < COUNT; i++) begin : g_candidate
    logic [COUNT-1:0] not_above;
    logic [COUNT-1:0] unbeaten;

    // Compare with every later candidate once
    for (genvar j = 0; j < COUNT; j++) begin : g_pair
      if (j > i) begin : g_later
        assign not_above[j] = keys[WIDTH*i +: WIDTH] <= keys[WIDTH*j +: WIDTH];
        assign unbeaten[j] = ~valid[j] | not_above[j];
      end else if (j < i) begin : g_earlier
        assign not_above[j] = 1'b0;
        assign unbeaten[j] = ~valid[j] | ~g_candidate[j].not_above[i];
      end else begin : g_self
        assign not_above[j] = 1'b0;
        assign unbeaten[j] = 1'b1;
      end
    end

    // Keep the candidate that no valid key beats; the lower position wins a tie
    assign winner[i] = valid[i] & (&unbeaten);
  end

endmodule
