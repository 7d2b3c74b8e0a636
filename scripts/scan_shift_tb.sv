// Scan shift testbench

`timescale 1ns/10ps
`include "chains.svh"
`include "view.svh"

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

  // Run the clock until the register check stops it low
  bit clock_running = 1'b1;
  always #5 scan_clock = clock_running & ~scan_clock;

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
        $fflush();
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

    load_and_compare();
    $finish;
  end

  // Register check against the chain view
  localparam int SHIFTS = `VIEW_SHIFTS;
  localparam int SHOWN = 10;

  logic entered [CHAINS][SHIFTS + 1];
  int compared = 0;
  int mismatched = 0;
  int chain_cells [CHAINS];
  int chain_latches [CHAINS];
  int chain_mismatched [CHAINS];

  // Compare one register or latch with the bit that the view's order and sense predict
  // A cell at position p from scan_in holds the bit shifted in p shifts before the end. A latch gets the position of
  // the scan cell before it, whose bit it holds, or 0 for the bit left waiting at scan_in.
  task automatic compare_element(input int chain, input int position, input bit latch, input string name,
                                 input bit inverted, input logic output_value, input bit output_inverted);
    logic held;
    logic predicted;
    held = output_value ^ output_inverted;
    predicted = entered[chain][SHIFTS - position] ^ inverted;
    compared++;
    if (latch) begin
      chain_latches[chain]++;
    end else begin
      chain_cells[chain]++;
    end
    if (held !== predicted) begin
      mismatched++;
      chain_mismatched[chain]++;
      if (mismatched <= SHOWN) begin
        $display("scan_shift: view mismatch: chain %0d %0s %0d %0s holds %b, the view's %0s sense predicts %b", chain,
                 latch ? "latch after position" : "position", position, name, held,
                 inverted ? "inverted" : "true", predicted);
      end
    end
  endtask

  task automatic compare_view;
`include "view_elements.svh"
  endtask

  task automatic load_and_compare;
    bit [31:0] state;
    int shift;
    bit ok;

    // Draw the pattern, one xorshift word a shift, with one more bit left waiting at scan_in
    state = 32'h4d69_7374;
    for (shift = 0; shift <= SHIFTS; shift++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      for (chain = 0; chain < CHAINS; chain++) begin
        entered[chain][shift] = state[chain];
      end
    end

    // Shift for the longest chain in the view, which loads every cell of every chain
    $display("scan_shift: loading %0d cycles of a pseudo-random pattern to compare with %0s", SHIFTS, `VIEW_FILE);
    for (shift = 0; shift < SHIFTS; shift++) begin
      @(posedge scan_clock);
      #2;
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = entered[chain][shift];
      end
      if (shift % 200 == 0) begin
        $display("scan_shift: load cycle %0d", shift);
        $fflush();
      end
    end

    // Take the last bit, then stop both clocks low after the falling edge
    @(posedge scan_clock);
    #2;
    for (chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = entered[chain][SHIFTS];
    end
    clock_running = 1'b0;
    #40;
    if (scan_clock !== 1'b0) begin
      $display("scan_shift: the clock did not stop low");
      mismatched++;
    end
    $display("scan_shift: clocks stopped low at %0d ns, comparing %0d registers and latches", $time, `VIEW_ELEMENTS);
    $fflush();

    compare_view();

    // Report each chain and the totals
    for (chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: view chain %0d: %0d of %0d cells and %0d latches compared, %0d mismatched: %0s", chain,
               chain_cells[chain], chain_length(chain), chain_latches[chain], chain_mismatched[chain],
               chain_mismatched[chain] == 0 && chain_cells[chain] == chain_length(chain) ? "pass" : "FAIL");
    end
    if (mismatched > SHOWN) begin
      $display("scan_shift: view mismatch: %0d more not shown", mismatched - SHOWN);
    end
    if (`VIEW_PROBLEMS > 0) begin
      $display("scan_shift: %0d lines or chains of the view could not be checked, see the netlist log", `VIEW_PROBLEMS);
    end
    ok = mismatched == 0 && `VIEW_PROBLEMS == 0 && compared == `VIEW_ELEMENTS && compared > 0;
    $display("scan_shift: view: %0d compared, %0d mismatched, %0d not checked: %0s", compared, mismatched,
             `VIEW_PROBLEMS, ok ? "pass" : "FAIL");
  endtask

endmodule
