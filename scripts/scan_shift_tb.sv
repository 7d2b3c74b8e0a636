// Scan shift testbench

`timescale 1ns/10ps
`include "chains.svh"

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARKER_START = 8;
  localparam int MARKER_LENGTH = 5;
  localparam int TAIL = 32;
  localparam int CYCLES = `CHAIN_LONGEST + MARKER_START + MARKER_LENGTH + TAIL;
  localparam logic [CHAINS-1:0] INVERTS = {`CHAIN_INVERTS_7, `CHAIN_INVERTS_6, `CHAIN_INVERTS_5, `CHAIN_INVERTS_4,
                                           `CHAIN_INVERTS_3, `CHAIN_INVERTS_2, `CHAIN_INVERTS_1, `CHAIN_INVERTS_0};

  function automatic int chain_length(input int index);
    case (index)
      0: return `CHAIN_LENGTH_0;
      1: return `CHAIN_LENGTH_1;
      2: return `CHAIN_LENGTH_2;
      3: return `CHAIN_LENGTH_3;
      4: return `CHAIN_LENGTH_4;
      5: return `CHAIN_LENGTH_5;
      6: return `CHAIN_LENGTH_6;
      default: return `CHAIN_LENGTH_7;
    endcase
  endfunction

  logic       scan_clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;

  // Both clock ports carry the scan clock, as the top gives them in shift mode
  mistley_tme dut (
    .clk       (scan_clock),
    .axi_clk   (scan_clock),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 scan_clock = ~scan_clock;

  // Shift 0011 repeating, with five ones as a marker that fixes the count
  function automatic logic pattern(input int cycle);
    pattern = (cycle >= MARKER_START && cycle < MARKER_START + MARKER_LENGTH) || cycle % 4 >= 2;
  endfunction

  logic seen [CHAINS][CYCLES];
  int chain;
  int cycle;
  int delay;
  int invert;
  int found;
  bit match;
  bit ok;
  int passed = 0;
  int failed = 0;

  initial begin
    $display("scan_shift: shifting %0d cycles of 10 ns with scan_en high", CYCLES);

    // Drive each bit after a rising edge and sample the outputs before the next one
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge scan_clock);
      #2 scan_in = {CHAINS{pattern(cycle)}};
      #6;
      for (chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
    end

    // Find the delay and inversion at which each output repeats the pattern, and compare them with the chain
    for (chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      for (delay = 0; delay < CYCLES - MARKER_START - MARKER_LENGTH && found < 0; delay++) begin
        for (invert = 0; invert < 2 && found < 0; invert++) begin
          match = 1'b1;
          for (cycle = delay; cycle < CYCLES && match; cycle++) begin
            match = seen[chain][cycle] === (pattern(cycle - delay) ^ invert[0]);
          end
          if (match) begin
            found = 2 * delay + invert;
          end
        end
      end
      ok = found >= 0 && found / 2 == chain_length(chain) && found % 2 == INVERTS[chain] && chain_length(chain) > 0;
      if (found < 0) begin
        $display("scan_shift: chain %0d: %0d registers, no pattern at scan_out[%0d]: FAIL", chain, chain_length(chain),
                 chain);
      end else begin
        $display("scan_shift: chain %0d: %0d registers %0s, pattern after %0d cycles %0s: %0s", chain,
                 chain_length(chain), INVERTS[chain] ? "inverting" : "not inverting", found / 2,
                 found % 2 ? "inverted" : "not inverted", ok ? "pass" : "FAIL");
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
