diff --git a/tb/chipinge_va_tb.sv b/tb/chipinge_va_tb.sv
--- a/tb/chipinge_va_tb.sv
+++ b/tb/chipinge_va_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE = 32'h2C5A_0C0B;
+  localparam logic [31:0] IDCODE = 32'h3C5A_0C0B;
   localparam int BIST_MIN_CYCLES = 5120;
   localparam int BIST_MAX_CYCLES = 20000;
 
@@ -65,6 +65,7 @@
   real clk_half_ns = 4.0;
   real tck_half_ns = 25.0;
   real tck_phase_ns = 1.3;
+  real tck_pause_ns = 0.0;
 
   // input stream
   logic [63:0] s_axis_tdata = '0;
@@ -115,6 +116,8 @@
 
   // run settings
   string test_name = "";
+  string then_name = "";
+  string cases_folder = "tests/cases/";
   int seed = 1;
   int errors = 0;
   bit finished = 1'b0;
@@ -158,6 +161,9 @@
   int mismatches = 0;
   longint last_output_cycle = 0;
   longint step_end_cycle [STEPS_MAX];
+  int skip_passes = 0;
+  int pass_markers = 0;
+  int skipped_beats = 0;
   bit m_pending = 1'b0;
   logic [66:0] m_pending_beat = '0;
 
@@ -176,6 +182,7 @@
   bit tap_checks_armed = 1'b0;
   realtime last_tck_fall = 0.0;
   longint update_cycle = 0;
+  realtime update_time = 0.0;
   longint capture_cycle = 0;
   event tap_update;
 
@@ -228,9 +235,17 @@
     forever #(clk_half_ns) clk = ~clk;
   end
 
+  // A pause set while tck is high lengthens its next low phase, which moves
+  // the later tck edges against clk.
   initial begin
     #(tck_phase_ns);
-    forever #(tck_half_ns) tck = ~tck;
+    forever begin
+      #(tck_half_ns) tck = ~tck;
+      if (!tck && tck_pause_ns > 0.0) begin
+        #(tck_pause_ns);
+        tck_pause_ns = 0.0;
+      end
+    end
   end
 
   always @(posedge clk) begin
@@ -388,17 +403,26 @@
         end
         rep_seen = rep_seen + 1;
       end else begin
-        if (check_on) begin
-          if (out_seen >= expect_out_count) begin
-            fail($sformatf("extra voxel beat %h", beat));
-          end else if (beat !== expect_out[out_seen]) begin
-            mismatch("voxel", out_seen, expect_out[out_seen], beat);
-          end
+        if (m_axis_tuser[1] === 1'b1) begin
+          pass_markers = pass_markers + 1;
         end
-        if (m_axis_tlast === 1'b1 && out_seen / STEP_BEATS < STEPS_MAX) begin
-          step_end_cycle[out_seen / STEP_BEATS] = cycle;
+        // Only a run that sets skip_passes skips beats, up to its pass
+        // marker skip_passes + 1; every other run compares every beat.
+        if (skip_passes > 0 && pass_markers <= skip_passes) begin
+          skipped_beats = skipped_beats + 1;
+        end else begin
+          if (check_on) begin
+            if (out_seen >= expect_out_count) begin
+              fail($sformatf("extra voxel beat %h", beat));
+            end else if (beat !== expect_out[out_seen]) begin
+              mismatch("voxel", out_seen, expect_out[out_seen], beat);
+            end
+          end
+          if (m_axis_tlast === 1'b1 && out_seen / STEP_BEATS < STEPS_MAX) begin
+            step_end_cycle[out_seen / STEP_BEATS] = cycle;
+          end
+          out_seen = out_seen + 1;
         end
-        out_seen = out_seen + 1;
         step_beat = step_beat == STEP_BEATS - 1 ? 0 : step_beat + 1;
       end
     end
@@ -470,6 +494,9 @@
     if (state == CAP_DR) begin
       capture_cycle = cycle;
     end
+    if (state == UPD_DR) begin
+      update_time = $realtime;
+    end
   endtask
 
   task automatic tap_reset_by_tms();
@@ -726,7 +753,7 @@
     int out_count;
     int rep_count;
     logic [31:0] shadow [2:4];
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     read_vectors({folder, "in.hex"}, VECTORS_IN, case_in_count);
     read_vectors({folder, "out.hex"}, VECTORS_OUT, out_count);
     read_vectors({folder, "rep.hex"}, VECTORS_REPLY, rep_count);
@@ -797,6 +824,8 @@
     out_seen = 0;
     rep_seen = 0;
     mismatches = 0;
+    pass_markers = 0;
+    skipped_beats = 0;
     last_input_cycle = cycle;
     last_output_cycle = cycle;
     check_on = 1'b1;
@@ -844,6 +873,8 @@
           out_seen = 0;
           rep_seen = 0;
           mismatches = 0;
+          pass_markers = 0;
+          skipped_beats = 0;
           last_input_cycle = cycle;
           last_output_cycle = cycle;
           check_on = 1'b1;
@@ -990,7 +1021,7 @@
     bit seen;
     seen = 1'b0;
     value = '0;
-    file = $fopen({"tests/cases/", name, "/info.txt"}, "r");
+    file = $fopen({cases_folder, name, "/info.txt"}, "r");
     if (file == 0) begin
       fail($sformatf("cannot read the notes of case %s", name));
       return;
@@ -1882,6 +1913,266 @@
     play_case("reset_after", 0);
   endtask
 
+  // Passes of the design review of release 1.2
+
+  // A pass of frame A line 0 alone after a restart, then a matched pass.
+  // That pass's frame A must take CORR_BASE through the short pass.
+  task automatic run_short_pass_restart();
+    set_traffic(0, 0, 100, 0, 0);
+    play_drained("short_pass_restart", 1'b0);
+  endtask
+
+  // A first-of-pass beat on the last beat of a cut line ends the pass there.
+  // The bench does not model a cut pass's output, so this run skips its
+  // beats up to the next pass marker, and the next pass is checked whole.
+  task automatic run_first_flag_in_line();
+    logic [31:0] value;
+    set_traffic(0, 0, 100, 0, 0);
+    load_case("first_flag_in_line", 0);
+    case_fact("first_flag_in_line", "skip_passes", value);
+    skip_passes = int'(value);
+    core_reset(4, 1'b1, 1'b0);
+    finish_traffic("first_flag_in_line");
+    $display("first_flag_in_line: %0d voxel beats of the cut pass skipped, %0d pass markers", skipped_beats,
+             pass_markers);
+    if (pass_markers != skip_passes + 1) begin
+      fail($sformatf("first_flag_in_line: %0d pass markers on the output, expected %0d", pass_markers,
+                     skip_passes + 1));
+    end
+    skip_passes = 0;
+    read_back("first_flag_in_line");
+  endtask
+
+  // STATUS read in the three commands right behind end_pass, with the patch
+  // closing in the first of their cycles: matching reads 1 in all three.
+  task automatic run_matching_status();
+    localparam int READS = 3;
+    set_traffic(0, 0, 100, 0, 0);
+    load_case("matching_status", 0);
+    for (int k = 0; k < READS; k++) begin
+      logic [15:0] tag;
+      tag = 16'hE300 + 16'(k);
+      stim[stim_count] = {2'b01, k == READS - 1, 8'h02, 8'h08, tag, 32'h0};
+      stim_count = stim_count + 1;
+      expect_rep[expect_rep_count] = {2'b01, 1'b1, 8'h02, 8'h08, tag, 32'h2};
+      expect_rep_count = expect_rep_count + 1;
+    end
+    core_reset(4, 1'b1, 1'b0);
+    finish_traffic("matching_status");
+    read_back("matching_status");
+  endtask
+
+  // Write a data register with its update on the rising tck edge at a given
+  // time. The tck low phase before the first step is lengthened so that the
+  // update lands exactly there.
+  task automatic tap_dr_at(input int length, input logic [63:0] data_in, input realtime target);
+    logic tdo;
+    int steps;
+    realtime period;
+    realtime pause;
+    steps = 3 + length + 2;
+    period = 2.0 * tck_half_ns;
+    tap_to_idle();
+    do begin
+      @(posedge tck);
+    end while ($realtime + real'(steps + 1) * period <= target);
+    pause = target - $realtime - real'(steps) * period;
+    if (pause < 0.0) begin
+      fail($sformatf("TAP update wanted at %0.1f ns, too soon after %0.1f ns", target, $realtime));
+      pause = 0.0;
+    end
+    #1.0;
+    tck_pause_ns = pause;
+    tap_step(1'b1, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    for (int i = 0; i < length; i++) begin
+      tap_step(i == length - 1, data_in[i], tdo);
+    end
+    tap_step(1'b1, 1'b0, tdo);
+    tap_step(1'b0, 1'b0, tdo);
+    if (update_time < target - 0.01 || update_time > target + 0.01) begin
+      fail($sformatf("TAP update at %0.1f ns, wanted at %0.1f ns", update_time, target));
+    end
+  endtask
+
+  // A clean run, then a run with a fault in macro 9 started at each cycle
+  // from well before the clean run's engines finish to well after its result
+  // reaches the TAP. Every second run must report its fault, whatever the
+  // first run's result beats still do on the return chain. A core reset
+  // before each trial keeps the trials apart, because a stale beat left in a
+  // skid buffer can spoil every later run.
+  task automatic run_bist_restart_sweep(input int lead, input int count);
+    localparam logic [4:0] SWEEP_MACRO = 5'd9;
+    localparam logic [8:0] SWEEP_ADDRESS = 9'h0A7;
+    localparam logic [5:0] SWEEP_BIT = 6'd44;
+    localparam int AFTER = 20;
+    logic [21:0] control;
+    logic [21:0] failure;
+    longint done_at;
+    longint not_done;
+    int first;
+    int last;
+    int passed;
+    string outcomes;
+    watchdog_cycles = 8000000;
+    control = bist_control(1'b1, SWEEP_MACRO, SWEEP_ADDRESS, SWEEP_BIT);
+    failure = bist_failure(SWEEP_MACRO, SWEEP_ADDRESS, SWEEP_BIT);
+    tap_load_ir(IR_MBIST_CTRL);
+
+    // locate the clean run's done at the TAP
+    bist_start(22'h0);
+    bist_wait_done(done_at, not_done);
+    first = int'(not_done) - lead;
+    last = (count > 0) ? first + count - 1 : int'(done_at) + AFTER;
+    void'($value$plusargs("sweep_first=%d", first));
+    void'($value$plusargs("sweep_last=%d", last));
+    $display("bist_restart_sweep: clean run done between %0d and %0d cycles after its start, second start from %0d to %0d",
+             not_done, done_at, first, last);
+
+    passed = 0;
+    outcomes = "";
+    for (int offset = first; offset <= last; offset++) begin
+      logic [21:0] status;
+      realtime start_time;
+      core_reset(4, 1'b0, 1'b0);
+      bist_start(22'h0);
+      start_time = update_time;
+      bist_write_ctrl(control & ~22'h1);
+      tap_dr_at(22, {42'h0, control | 22'h1}, start_time + real'(offset) * 2.0 * clk_half_ns);
+      bist_wait_done(done_at, not_done);
+      bist_read_status(status);
+      if (status === failure) begin
+        passed = passed + 1;
+        outcomes = {outcomes, "."};
+      end else begin
+        outcomes = {outcomes, status[0] !== 1'b1 ? "N" : (status[1] !== 1'b1 ? "P" : "W")};
+        fail($sformatf("bist_restart_sweep: second start %0d cycles after the first: MBIST_STATUS %h, expected %h",
+                       offset, status, failure));
+      end
+    end
+    $display("bist_restart_sweep: %0d of %0d second runs reported the fault (. fault, P pass, W wrong place, N not done)",
+             passed, last - first + 1);
+    $display("bist_restart_sweep: offsets %0d to %0d: %s", first, last, outcomes);
+  endtask
+
+  // A start written while rst_n is low is lost, and MBIST_STATUS then reads
+  // done 0 for good. Writing start 0 and then 1 again runs the BIST.
+  task automatic run_bist_start_in_reset();
+    logic [21:0] control;
+    logic [21:0] failure;
+    longint done_at;
+    longint not_done;
+    control = bist_control(1'b1, FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
+    failure = bist_failure(FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
+    tap_load_ir(IR_MBIST_CTRL);
+    bist_write_ctrl(control & ~22'h1);
+    reset_checks_armed = 1'b0;
+    @(negedge clk);
+    rst_n = 1'b0;
+    bist_write_ctrl(control | 22'h1);
+    repeat (20) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+    reset_checks_armed = 1'b1;
+    repeat (BIST_MIN_CYCLES + 1000) @(negedge clk);
+    bist_expect("start written in reset", 22'h0);
+    stream_status_check("STATUS after a start written in reset", 16'hC350);
+    bist_start(control);
+    bist_wait_done(done_at, not_done);
+    bist_expect("start written 0 then 1 after the reset", failure);
+    core_reset(4, 1'b0, 1'b0);
+    stream_status_check("STATUS after the run and a core reset", 16'hC351);
+  endtask
+
+  // Replies queued behind a held output when a run starts are dropped,
+  // except the one already on the port, which waits to be taken. After the
+  // run and a core reset a read gets its own reply alone.
+  task automatic run_bist_drops_replies();
+    localparam int READS = 6;
+    longint done_at;
+    longint not_done;
+    for (int i = 0; i < READS; i++) begin
+      logic [15:0] tag;
+      tag = 16'hE360 + 16'(i);
+      stim[i] = {2'b01, i == READS - 1, 8'h02, 8'h00, tag, 32'h0};
+      expect_rep[i] = {2'b01, 1'b1, 8'h02, 8'h00, tag, 32'h5641_0100};
+    end
+    stim_count = READS;
+    expect_out_count = 0;
+    expect_rep_count = READS;
+    set_traffic(0, 0, 0, 0, 0);
+    core_reset(4, 1'b1, 1'b0);
+    repeat (200) @(negedge clk);
+    if (stim_taken != READS || rep_seen != 0) begin
+      fail($sformatf("bist_drops_replies: %0d reads taken and %0d replies out with the output held, expected %0d and 0",
+                     stim_taken, rep_seen, READS));
+    end
+    tap_load_ir(IR_MBIST_CTRL);
+    bist_start(22'h0);
+    repeat (40) @(negedge clk);
+    ready_percent = 100;
+    bist_wait_done(done_at, not_done);
+    $display("bist_drops_replies: %0d of %0d queued replies left after the start", rep_seen, READS);
+    if (rep_seen != 1) begin
+      fail($sformatf("bist_drops_replies: %0d replies left after the start, expected the one on the port", rep_seen));
+    end
+    bist_expect("run with replies queued", 22'h1);
+    core_reset(4, 1'b0, 1'b0);
+    stream_status_check("STATUS after the run and a core reset", 16'hC360);
+  endtask
+
+  // STATUS reads offered across a BIST start. Every reply reads bist_mode 0,
+  // since no command is taken once the run starts, and after the core reset
+  // that ends BIST mode the field reads 0 again.
+  task automatic run_bist_mode_status();
+    localparam int READS = 400;
+    longint done_at;
+    longint not_done;
+    int taken;
+    for (int i = 0; i < READS; i++) begin
+      logic [15:0] tag;
+      tag = 16'hE400 + 16'(i);
+      stim[i] = {2'b01, 1'b1, 8'h02, 8'h08, tag, 32'h0};
+      expect_rep[i] = {2'b01, 1'b1, 8'h02, 8'h08, tag, 32'h0};
+    end
+    stim_count = READS;
+    expect_out_count = 0;
+    expect_rep_count = READS;
+    set_traffic(50, 0, 100, 0, 0);
+    tap_load_ir(IR_MBIST_CTRL);
+    bist_write_ctrl(22'h0);
+    core_reset(4, 1'b1, 1'b0);
+    bist_start(22'h0);
+    repeat (200) @(negedge clk);
+    taken = stim_taken;
+    bist_wait_done(done_at, not_done);
+    $display("bist_mode_status: %0d of %0d reads taken before the start, %0d replies, s_axis_tready %b", taken, READS,
+             rep_seen, s_axis_tready);
+    if (stim_taken != taken || taken >= READS || s_axis_tready !== 1'b0) begin
+      fail($sformatf("bist_mode_status: reads still taken during the run (%0d, then %0d)", taken, stim_taken));
+    end
+    if (rep_seen == 0 || rep_seen > taken) begin
+      fail($sformatf("bist_mode_status: %0d replies for %0d reads taken", rep_seen, taken));
+    end
+    halt_traffic();
+    core_reset(4, 1'b0, 1'b0);
+    stream_status_check("STATUS after the run and a core reset", 16'hC370);
+  endtask
+
+  // Every directed case of the review, with eight second starts of the
+  // sweep at the offsets where release 1.2 reported the fault wrongly
+  task automatic run_review();
+    run_short_pass_restart();
+    run_first_flag_in_line();
+    run_matching_status();
+    run_bist_start_in_reset();
+    run_bist_drops_replies();
+    run_bist_mode_status();
+    core_reset(4, 1'b0, 1'b1);
+    run_bist_restart_sweep(43, 8);
+  endtask
+
   // end of run
   task automatic finish_bench();
     @(negedge clk);
@@ -1902,6 +2193,9 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    if ($value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = {cases_folder, "/"};
+    end
     drive_random = xorshift(32'h9E37_79B9 ^ 32'(seed));
     ready_random = xorshift(32'h7F4A_7C15 ^ (32'(seed) << 8));
     test_random = xorshift(32'h85EB_CA6B ^ (32'(seed) << 16));
@@ -1929,8 +2223,27 @@
       "bist_traffic": run_bist_traffic();
       "pass_end": run_pass_end();
       "pass_writes": run_pass_writes();
+      "short_pass_restart": run_short_pass_restart();
+      "first_flag_in_line": run_first_flag_in_line();
+      "matching_status": run_matching_status();
+      "bist_restart_sweep": run_bist_restart_sweep(90, 0);
+      "bist_start_in_reset": run_bist_start_in_reset();
+      "bist_drops_replies": run_bist_drops_replies();
+      "bist_mode_status": run_bist_mode_status();
+      "review": run_review();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // The bench has room for twelve runs, so the review follows another test
+    if ($value$plusargs("then=%s", then_name)) begin
+      if (then_name != "review") begin
+        fail($sformatf("unknown test %s after %s", then_name, test_name));
+      end else begin
+        $display("test %s after %s", then_name, test_name);
+        core_reset(4, 1'b0, 1'b1);
+        run_review();
+      end
+    end
     finish_bench();
   end
 
