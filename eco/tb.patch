--- a/tb/mistley_tme_tb.sv
+++ b/tb/mistley_tme_tb.sv
@@ -1,4 +1,4 @@
-// Mistley-TME top-level testbench
+// Mistley-TME top-level testbench: change 1 revision, with STATUS.start_ignored
 
 module mistley_tme_tb;
 
@@ -26,6 +26,9 @@
   localparam int MAX_ERRORS = 6;
   localparam int TURNAROUND_LIMIT = 11;
   localparam int FIELD_RING = 512;
+  localparam int START_SETTLE = 16;
+  localparam int RESET_SETTLE = 4;
+  localparam int TRIAL_SPAN = 8;
 
   // Port pattern kinds
   localparam int PATTERN_ALWAYS = 0;
@@ -204,6 +207,17 @@
   longint last_progress_cycle;
   int turnaround_worst = -1;
 
+  // Expected STATUS.start_ignored, which a read must show once its start or reset has settled
+  bit ignored_expected = 1'b0;
+  longint ignored_settled_cycle = 0;
+  longint read_address_cycle = 0;
+
+  // Starts written around the fall of busy
+  bit hold_last_result = 1'b0;
+  bit trial_accepted;
+  int trials_ignored = 0;
+  int trials_accepted = 0;
+
   // Mirrors of the registered resets
   logic core_reset_q = 1'b1;
   logic core_reset_q2 = 1'b1;
@@ -239,6 +253,18 @@
     end
   endfunction
 
+  // Set the expected start_ignored, due on reads whose address is taken settle cycles from now
+  function automatic void expect_start_ignored(input bit value, input int settle);
+    ignored_expected = value;
+    ignored_settled_cycle = cycle + settle;
+  endfunction
+
+  function automatic void check_start_ignored(input logic [31:0] status, input string reason);
+    if (read_address_cycle >= ignored_settled_cycle && status[3] !== ignored_expected)
+      fail($sformatf("STATUS.start_ignored %b %s, expected %b (STATUS 0x%08h)", status[3], reason, ignored_expected,
+                     status));
+  endfunction
+
   function automatic string describe_result(input logic [63:0] value);
     return $sformatf("mv (%0d,%0d) sad %0d block %0d hop %0d kind %0d last %0d",
                      $signed(value[15:0]), $signed(value[31:16]), value[47:32], value[56:48],
@@ -765,6 +791,9 @@
       end
       default: hop_ready <= 1'b1;
     endcase
+
+    // Hold the picture's last result at the port
+    if (hold_last_result && result_count >= result_total - 1) hop_ready <= 1'b0;
   end
 
   // AXI master. Every drive happens at a clk falling edge, in the first clk cycle of an axi_clk period (phase 0)
@@ -896,6 +925,7 @@
       if (snap_arvalid && snap_arready) begin
         address_done = 1'b1;
         read_results_at_address = snap_results;
+        read_address_cycle = cycle;
       end
       if (snap_rvalid && snap_rready) begin
         response_done = 1'b1;
@@ -991,6 +1021,23 @@
     arm_picture();
     $display("cycle %0d: start picture of case %s", cycle, case_name);
     axi_write(ADDR_CONTROL, 32'h1);
+    expect_start_ignored(1'b0, START_SETTLE);
+  endtask
+
+  // Write a start that the picture in progress ignores
+  task automatic ignored_start();
+    $display("cycle %0d: start written during the picture", cycle);
+    axi_write(ADDR_CONTROL, 32'h1);
+    expect_start_ignored(1'b1, START_SETTLE);
+  endtask
+
+  // Read STATUS once a start has settled and compare its low four bits
+  task automatic expect_status(input logic [3:0] value, input string reason);
+    logic [31:0] status;
+    wait_cycles(START_SETTLE);
+    axi_read(ADDR_STATUS, status);
+    if (status[3:0] !== value)
+      fail($sformatf("STATUS 0x%08h %s, expected 0x%01h in bits 3:0", status, reason, value));
   endtask
 
   task automatic check_status_during_picture();
@@ -998,6 +1045,7 @@
     logic [31:0] hops;
     axi_read(ADDR_STATUS, status);
     if (status[1] !== 1'b0) fail("STATUS.core_reset set while the core runs");
+    check_start_ignored(status, "during a picture");
     if (read_results_at_address > 0 && read_results_at_data < result_total && status[0] !== 1'b1)
       fail($sformatf("STATUS.busy low with %0d of %0d results out", read_results_at_data, result_total));
     axi_read(ADDR_HOP_COUNT, hops);
@@ -1036,6 +1084,7 @@
     end while (status[0] !== 1'b0 && polls < 200);
     if (status[0] !== 1'b0) fail("STATUS.busy did not fall after the last result");
     if (status[2] !== 1'b0) fail("STATUS.param_error set after an accepted start");
+    check_start_ignored(status, "after the picture");
     $display("cycle %0d: picture of case %s done, %0d results, %0d requests, busy fell", cycle, case_name,
              result_count, request_count);
     expect_register(ADDR_HOP_COUNT, result_total, "HOP_COUNT");
@@ -1092,6 +1141,7 @@
     wait_cycles(200);
     axi_read(ADDR_STATUS, status);
     if (status[0] !== 1'b0) fail({"a picture started ", reason});
+    check_start_ignored(status, reason);
     if (request_count != requests_before || ctu_beats_sent != beats_before || field_sent != entries_before)
       fail({"the engine took traffic ", reason});
   endtask
@@ -1135,10 +1185,12 @@
     axi_write(ADDR_TILE_SIZE, tile);
     axi_write(ADDR_START_ROW, row);
     axi_write(ADDR_CONTROL, 32'h1);
+    expect_start_ignored(1'b0, START_SETTLE);
     wait_cycles(16);
     axi_read(ADDR_STATUS, status);
-    if (status[0] !== 1'b0 || status[2] !== 1'b1)
-      fail($sformatf("start with %s: STATUS 0x%08h, expected param_error and not busy", reason, status));
+    if (status[0] !== 1'b0 || status[2] !== 1'b1 || status[3] !== 1'b0)
+      fail($sformatf("start with %s: STATUS 0x%08h, expected param_error, not busy and start_ignored clear", reason,
+                     status));
   endtask
 
   // A write and a read of one register in one cycle
@@ -1204,12 +1256,14 @@
     $display("cycle %0d: core reset for %0d cycles%s", cycle, length, mid_picture ? " in mid traffic" : "");
     @(negedge clk);
     rst_n = 1'b0;
+    expect_start_ignored(1'b0, RESET_SETTLE);
     wait_cycles(2);
     scoreboard_armed = 1'b0;
     wait_cycles(6);
     axi_read(ADDR_STATUS, status);
-    if (status[1] !== 1'b1 || status[0] !== 1'b0)
-      fail($sformatf("STATUS in core reset reads 0x%08h, expected core_reset and not busy", status));
+    if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[3] !== 1'b0)
+      fail($sformatf("STATUS in core reset reads 0x%08h, expected core_reset, not busy and start_ignored clear",
+                     status));
     expect_register(ADDR_ID, ID_VALUE, "ID in core reset");
     wait_cycles(length > 30 ? length - 30 : 1);
     @(negedge clk);
@@ -1217,12 +1271,12 @@
     axi_read(ADDR_STATUS, data);
     wait_cycles(16);
     axi_read(ADDR_STATUS, status);
-    if (status[1] !== 1'b0 || status[0] !== 1'b0)
+    if (status[1] !== 1'b0 || status[0] !== 1'b0 || status[3] !== 1'b0)
       fail($sformatf("STATUS after core reset reads 0x%08h", status));
   endtask
 
   // AXI reset alone, with a write and a read held through it
-  task automatic axi_reset_pulse_step(input int length, input bit hold_start);
+  task automatic axi_reset_pulse_step(input int length, input bit hold_start, input bit read_status);
     bit address_done;
     bit data_done;
     bit read_done;
@@ -1234,12 +1288,16 @@
     int read_edge;
     logic [31:0] data;
     logic [31:0] status;
-    $display("cycle %0d: AXI reset for %0d axi_clk cycles, %s held", cycle, length,
-             hold_start ? "a start" : "a write");
+    string held_write;
+    string held_read;
+    held_write = hold_start ? "a start" : "a write";
+    held_read = read_status ? "STATUS" : "ID";
+    $display("cycle %0d: AXI reset for %0d axi_clk cycles, %s and a read of %s held", cycle, length, held_write,
+             held_read);
     axi_wait_half(1'b0);
     s_axi_awaddr = hold_start ? ADDR_CONTROL : ADDR_SAD_THRESHOLD;
     s_axi_wdata = hold_start ? 32'h0000_0001 : 32'h0000_00AB;
-    s_axi_araddr = ADDR_ID;
+    s_axi_araddr = read_status ? ADDR_STATUS : ADDR_ID;
     s_axi_awvalid = 1'b1;
     s_axi_wvalid = 1'b1;
     s_axi_arvalid = 1'b1;
@@ -1290,7 +1348,14 @@
       end
     end
     if (!(response_done && read_response_done)) fail("access held through the AXI reset did not complete");
-    if (data !== ID_VALUE) fail($sformatf("ID read after the AXI reset returned 0x%08h", data));
+    if (read_status) begin
+      $display("cycle %0d: STATUS 0x%08h in the first axi_clk cycle after the AXI reset", cycle, data);
+      if (data[1] !== 1'b0 || data[3] !== ignored_expected)
+        fail($sformatf("STATUS 0x%08h in the first axi_clk cycle after the AXI reset, expected start_ignored %b",
+                       data, ignored_expected));
+    end else if (data !== ID_VALUE) begin
+      fail($sformatf("ID read after the AXI reset returned 0x%08h", data));
+    end
     $display("cycle %0d: held access taken at axi_clk edges %0d (address), %0d (data), %0d (read) after the reset",
              cycle, address_edge, data_edge, read_edge);
     if (address_edge != 1 || data_edge != 1 || read_edge != 1)
@@ -1298,9 +1363,10 @@
 
     // Expect the held start to be taken, and rejected with the cleared parameters
     if (hold_start) begin
+      expect_start_ignored(1'b0, START_SETTLE);
       wait_cycles(8);
       axi_read(ADDR_STATUS, status);
-      if (status[2:0] !== 3'b100)
+      if (status[3:0] !== 4'b0100)
         fail($sformatf("STATUS 0x%08h after a start in the first cycle after the AXI reset, expected param_error",
                        status));
     end else begin
@@ -1326,6 +1392,7 @@
     repeat (delay) @(negedge clk);
     $display("cycle %0d: one-cycle core reset, %0d cycles after the first window request", cycle, delay);
     rst_n = 1'b0;
+    expect_start_ignored(1'b0, RESET_SETTLE);
     @(negedge clk);
     rst_n = 1'b1;
     scoreboard_armed = 1'b0;
@@ -1345,6 +1412,7 @@
     $display("cycle %0d: core reset, then a start that commits %0d clk edges after it ends", cycle, commit_edge);
     @(negedge clk);
     rst_n = 1'b0;
+    expect_start_ignored(1'b0, RESET_SETTLE);
     wait_cycles(2);
     scoreboard_armed = 1'b0;
     stream_armed = 1'b0;
@@ -1406,12 +1474,105 @@
     // Check that only the later start runs, and that the dropped one leaves no error
     wait_cycles(16);
     axi_read(ADDR_STATUS, status);
-    if (commit_edge == 1 && status[2:0] !== 3'b000)
+    if (commit_edge == 1 && status[3:0] !== 4'b0000)
       fail($sformatf("STATUS 0x%08h after a start one clk edge after the core reset, expected it dropped", status));
-    if (commit_edge == 2 && status[2:0] !== 3'b001)
+    if (commit_edge == 2 && status[3:0] !== 4'b0001)
       fail($sformatf("STATUS 0x%08h after a start two clk edges after the core reset, expected it taken", status));
   endtask
 
+  // Start written around the fall of busy. The picture's last result is held at the port and let go so that it
+  // transfers offset clk edges after the start's write commits, which moves the start event across the fall of
+  // busy without looking inside the engine.
+  task automatic busy_fall_trial_step(input int offset);
+    logic [31:0] status;
+    longint write_cycle;
+    bit response_done;
+    int waited;
+    int measured;
+    int k;
+    string outcome;
+    trial_accepted = 1'b0;
+
+    // Start a picture and wait for its last result to be held
+    hold_last_result = 1'b1;
+    arm_picture();
+    axi_write(ADDR_CONTROL, 32'h1);
+    expect_start_ignored(1'b0, START_SETTLE);
+    waited = 0;
+    while (!(result_count == result_total - 1 && hop_valid === 1'b1) && waited < 40000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (result_count != result_total - 1 || hop_valid !== 1'b1) begin
+      fail($sformatf("trial %0d: last result not held, %0d of %0d results", offset, result_count, result_total));
+      hold_last_result = 1'b0;
+      return;
+    end
+    wait_cycles(4);
+
+    // Keep reads of start_ignored unchecked until the outcome is known
+    ignored_settled_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    // Count clk falling edges from the drive point of the write (edge 0, phase 0). The write commits at the clk
+    // edge after falling edge 1, and the result released at falling edge offset transfers one clk edge later.
+    axi_wait_half(1'b0);
+    response_done = 1'b0;
+    write_cycle = -1;
+    k = -2 * TRIAL_SPAN;
+    while (!(response_done && result_count == result_total) && k < 2 * TRIAL_SPAN + 200) begin
+      if (k == offset) hold_last_result = 1'b0;
+      if (k == 0) begin
+        s_axi_awaddr = ADDR_CONTROL;
+        s_axi_wdata = 32'h0000_0001;
+        s_axi_awvalid = 1'b1;
+        s_axi_wvalid = 1'b1;
+        s_axi_bready = 1'b1;
+      end
+      if (k == 1) begin
+        if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+          fail($sformatf("trial %0d: awready %b wready %b at the start's write", offset, s_axi_awready, s_axi_wready));
+        write_cycle = cycle;
+      end
+      if (k == 2) begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      if (k > 2 && axi_clk == 1'b0 && s_axi_bvalid === 1'b1) response_done = 1'b1;
+      @(negedge clk);
+      k++;
+    end
+    if (!(response_done && result_count == result_total)) begin
+      fail($sformatf("trial %0d: write response %b, %0d of %0d results", offset, response_done, result_count,
+                     result_total));
+      hold_last_result = 1'b0;
+      return;
+    end
+    measured = int'(last_result_cycle - write_cycle);
+    if (measured != offset) fail($sformatf("trial %0d: last result transferred %0d clk edges after the write",
+                                           offset, measured));
+
+    // Arm the sources for the picture that the start may have begun, then see whether one runs
+    arm_picture();
+    wait_cycles(200);
+    axi_read(ADDR_STATUS, status);
+    trial_accepted = status[0] === 1'b1 || request_count > 0 || ctu_beats_sent > 0 || field_sent > 0;
+    if (trial_accepted) begin
+      trials_accepted++;
+      if (status[0] !== 1'b1 || status[3] !== 1'b0)
+        fail($sformatf("trial %0d: start taken, STATUS 0x%08h, expected busy and start_ignored clear", offset,
+                       status));
+    end else begin
+      trials_ignored++;
+      stream_armed = 1'b0;
+      if (status[3] !== 1'b1)
+        fail($sformatf("trial %0d: start ignored, STATUS 0x%08h, expected start_ignored", offset, status));
+    end
+    expect_start_ignored(!trial_accepted, 0);
+    outcome = trial_accepted ? "taken" : "ignored";
+    $display("cycle %0d: last result %0d clk edges after the start's write, start %s, STATUS 0x%08h", cycle, offset,
+             outcome, status);
+  endtask
+
   // Steps run in one process, for the same reason as the AXI accesses. The tasks that the scenarios call only
   // hand their arguments over.
   typedef enum int {
@@ -1424,7 +1585,8 @@
     STEP_AXI_RESET,
     STEP_EXPECT_IDLE,
     STEP_CHECK_REGISTERS,
-    STEP_CHECK_SAME_CYCLE
+    STEP_CHECK_SAME_CYCLE,
+    STEP_BUSY_FALL_TRIAL
   } step_t;
 
   step_t step_kind;
@@ -1432,6 +1594,7 @@
   string step_text;
   int step_number;
   bit step_flag;
+  bit step_read_status;
 
   initial forever begin
     wait (step_pending);
@@ -1442,10 +1605,11 @@
       STEP_CORE_RESET: core_reset_pulse_step(step_number, step_flag);
       STEP_CORE_RESET_START: core_reset_start_step(step_number);
       STEP_CORE_RESET_SHORT: core_reset_short_step(step_number);
-      STEP_AXI_RESET: axi_reset_pulse_step(step_number, step_flag);
+      STEP_AXI_RESET: axi_reset_pulse_step(step_number, step_flag, step_read_status);
       STEP_EXPECT_IDLE: expect_idle_step(step_text);
       STEP_CHECK_REGISTERS: check_registers_step();
       STEP_CHECK_SAME_CYCLE: check_same_cycle_step();
+      STEP_BUSY_FALL_TRIAL: busy_fall_trial_step(step_number);
       default: fail("unknown step");
     endcase
     step_pending = 1'b0;
@@ -1486,9 +1650,10 @@
     run_step(STEP_CORE_RESET_SHORT);
   endtask
 
-  task automatic axi_reset_pulse(input int length, input bit hold_start = 1'b0);
+  task automatic axi_reset_pulse(input int length, input bit hold_start = 1'b0, input bit read_status = 1'b0);
     step_number = length;
     step_flag = hold_start;
+    step_read_status = read_status;
     run_step(STEP_AXI_RESET);
   endtask
 
@@ -1505,6 +1670,11 @@
     run_step(STEP_CHECK_SAME_CYCLE);
   endtask
 
+  task automatic busy_fall_trial(input int offset);
+    step_number = offset;
+    run_step(STEP_BUSY_FALL_TRIAL);
+  endtask
+
   // Scenarios
   task automatic configure_random(input int row, input int request, input int ctu, input int field, input int hop);
     row_pattern = PATTERN_RANDOM;
@@ -1642,10 +1812,12 @@
     // A start while the picture runs is ignored
     wait_results(4);
     axi_write(ADDR_CONTROL, 32'h1);
+    expect_start_ignored(1'b1, START_SETTLE);
     finish_picture();
     wait_cycles(100);
     axi_read(ADDR_STATUS, status);
     if (status[0] !== 1'b0) fail("a start written during the picture started another one");
+    if (status[3] !== 1'b1) fail($sformatf("STATUS 0x%08h after a start written during the picture", status));
     run_case(second);
   endtask
 
@@ -1684,6 +1856,83 @@
     axi_reset_pulse(5, 1'b1);
   endtask
 
+  // Every case of STATUS.start_ignored on one small picture
+  task automatic scenario_start_ignored();
+    load_case("small");
+    program_case();
+
+    // Set by a start during a picture, kept while it runs and after busy falls
+    $display("cycle %0d: start_ignored set during a picture and kept after it", cycle);
+    start_picture();
+    wait_results(1);
+    ignored_start();
+    expect_status(4'b1001, "after a start during the picture");
+    finish_picture();
+    expect_status(4'b1000, "after the picture that ignored a start");
+    expect_idle("after a start ignored during the picture");
+
+    // Cleared by an accepted start, then set again
+    $display("cycle %0d: start_ignored cleared by an accepted start", cycle);
+    start_picture();
+    expect_status(4'b0001, "after an accepted start");
+    ignored_start();
+    finish_picture();
+
+    // Cleared by a rejected start
+    $display("cycle %0d: start_ignored cleared by a rejected start", cycle);
+    reject_start(params[0], 32'h0, params[3], "TILE_SIZE = 0");
+    program_case();
+
+    // Cleared by a core reset alone in mid traffic
+    $display("cycle %0d: start_ignored cleared by a core reset in mid traffic", cycle);
+    start_picture();
+    wait_results(2);
+    ignored_start();
+    expect_status(4'b1001, "before the core reset");
+    core_reset_pulse(40, 1'b1);
+    stream_armed = 1'b1;
+    expect_idle("after a core reset that cleared start_ignored");
+
+    // STATUS in the first axi_clk cycle after a core reset, in mid traffic
+    $display("cycle %0d: STATUS in the first axi_clk cycle after a core reset", cycle);
+    start_picture();
+    wait_results(1);
+    ignored_start();
+    expect_status(4'b1001, "before the core reset");
+    core_reset_start(1);
+    expect_idle("after a start dropped at the end of a core reset");
+
+    // Kept through an AXI reset alone in mid traffic, with STATUS read in the first axi_clk cycle after it
+    $display("cycle %0d: start_ignored kept through an AXI reset in mid traffic", cycle);
+    start_picture();
+    wait_results(1);
+    ignored_start();
+    expect_status(4'b1001, "before the AXI reset");
+    axi_reset_pulse(12, 1'b0, 1'b1);
+    expect_status(4'b1001, "after an AXI reset in mid traffic");
+    program_case();
+    finish_picture();
+
+    // Kept through an AXI reset while idle, then cleared by a start held through another, which the cleared
+    // parameters reject
+    $display("cycle %0d: start_ignored kept through an idle AXI reset", cycle);
+    axi_reset_pulse(6, 1'b0, 1'b1);
+    expect_status(4'b1000, "after an AXI reset while idle");
+    axi_reset_pulse(4, 1'b1);
+    program_case();
+
+    // Starts written around the fall of busy
+    $display("cycle %0d: starts written from %0d clk edges before to %0d after the last result", cycle, TRIAL_SPAN,
+             TRIAL_SPAN);
+    for (int offset = -TRIAL_SPAN; offset <= TRIAL_SPAN; offset++) begin
+      busy_fall_trial(offset);
+      if (trial_accepted) finish_picture();
+    end
+    $display("starts around the fall of busy: %0d ignored, %0d taken", trials_ignored, trials_accepted);
+    if (trials_ignored == 0 || trials_accepted == 0)
+      fail("the starts around the fall of busy did not land both ways");
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -1808,6 +2057,14 @@
         hop_pattern = PATTERN_LONG;
         run_case("workload");
       end
+      "start_ignored": begin
+        $display("%s", {"covers: E2, STATUS.start_ignored set by a start during a picture and kept after it, cleared ",
+                        "by accepted and rejected starts and by a core reset in mid traffic, kept through AXI resets, ",
+                        "STATUS in the first axi_clk cycle after each reset, starts around the fall of busy"});
+        poll_during_picture = 1'b1;
+        axi_alternate_phase = 1'b1;
+        scenario_start_ignored();
+      end
       default: fail({"unknown test ", test_name});
     endcase
 
