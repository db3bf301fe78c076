diff --git a/tests/netlist/bist_tb.sv b/tests/netlist/bist_tb.sv
index 8485c7f..0c095e4 100644
--- a/tests/netlist/bist_tb.sv
+++ b/tests/netlist/bist_tb.sv
@@ -7,7 +7,7 @@ module bist_tb;
 
   localparam real CLK_HALF_NS = 4.0;
   localparam real TCK_HALF_NS = 25.0;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A_0C0B;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
@@ -88,15 +88,24 @@ module bist_tb;
     .dout(A_DOUT)
   );
 
-  // clocks, tck at a phase drawn from the seed
+  // clocks, tck at a phase drawn from the seed. A pause set while tck is
+  // high lengthens its next low phase, which moves the later tck edges
+  // against clk.
   real tck_phase_ns;
+  real tck_pause_ns = 0.0;
 
   always #(CLK_HALF_NS) clk = ~clk;
 
   initial begin
     tck_phase_ns = $urandom_range(49999) / 1000.0;
     #(tck_phase_ns);
-    forever #(TCK_HALF_NS) tck = ~tck;
+    forever begin
+      #(TCK_HALF_NS) tck = ~tck;
+      if (!tck && tck_pause_ns > 0.0) begin
+        #(tck_pause_ns);
+        tck_pause_ns = 0.0;
+      end
+    end
   end
 
   // cycle counter
@@ -344,6 +353,119 @@ module bist_tb;
     add_fault(17, 8'h55, 10);
   end
 
+  // Restart sweep: a clean run, then a run with a fault in macro 9 whose
+  // start update lands at each clk cycle from well before the clean run's
+  // engines finish to after its result reaches the TAP. Both resets come
+  // before each trial. Every second run must report its fault.
+  localparam int SWEEP_MACRO = 9;
+  localparam int SWEEP_ADDRESS = 9'h0A7;
+  localparam int SWEEP_BIT = 44;
+
+  // write a data register with its update on the rising tck edge at a given time
+  task automatic tap_dr_at(input int length, input logic [31:0] data_in, input realtime target);
+    logic tdo;
+    int steps;
+    realtime period;
+    realtime pause;
+    steps = 3 + length + 2;
+    period = 2.0 * TCK_HALF_NS;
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
+    if ($realtime < target - 0.01 || $realtime > target + 0.01) begin
+      fail($sformatf("TAP update at %0.1f ns, wanted at %0.1f ns", $realtime, target));
+    end
+  endtask
+
+  // poll done with one-bit scans, giving the clk cycles since a start time
+  task automatic wait_done(input realtime started, output int cycles, output bit done);
+    logic [31:0] value;
+    int polls;
+    load_ir(IR_MBIST_STATUS);
+    polls = 0;
+    do begin
+      tap_dr(1, 32'd0, value);
+      polls = polls + 1;
+    end while (value[0] !== 1'b1 && polls < 40 * POLL_LIMIT);
+    done = value[0] === 1'b1;
+    cycles = int'(($realtime - started) / (2.0 * CLK_HALF_NS));
+  endtask
+
+  task automatic restart_sweep();
+    logic [21:0] control;
+    logic [21:0] expected;
+    logic [31:0] status;
+    realtime started;
+    int cycles;
+    int first;
+    int last;
+    int passed;
+    bit done;
+    string outcomes;
+    control = {6'(SWEEP_BIT), 9'(SWEEP_ADDRESS), 5'(SWEEP_MACRO), 1'b1, 1'b0};
+    expected = {6'(SWEEP_BIT), 9'(SWEEP_ADDRESS), 5'(SWEEP_MACRO), 2'b11};
+
+    // locate the clean run's done at the TAP
+    reset_all("sweep-clean");
+    write_control(22'd0);
+    write_control(22'd1);
+    started = $realtime;
+    wait_done(started, cycles, done);
+    if (!done) begin
+      fail("restart sweep: the clean run is not done");
+      return;
+    end
+    first = cycles - 90;
+    last = cycles + 20;
+    void'($value$plusargs("sweep_first=%d", first));
+    void'($value$plusargs("sweep_last=%d", last));
+    $display("bist: restart sweep: clean run done at the TAP within %0d cycles of its start, second start from %0d to %0d",
+             cycles, first, last);
+
+    passed = 0;
+    outcomes = "";
+    for (int offset = first; offset <= last; offset++) begin
+      reset_all($sformatf("sweep-%0d", offset));
+      write_control(22'd0);
+      write_control(22'd1);
+      started = $realtime;
+      write_control(control);
+      tap_dr_at(22, {10'd0, control | 22'd1}, started + real'(offset) * 2.0 * CLK_HALF_NS);
+      control_written = control | 22'd1;
+      wait_done(started, cycles, done);
+      load_ir(IR_MBIST_STATUS);
+      tap_dr(22, 32'd0, status);
+      if (status[21:0] === expected) begin
+        passed = passed + 1;
+        outcomes = {outcomes, "."};
+        $display("bist: restart sweep: second start %0d cycles after the first: MBIST_STATUS %s as expected", offset,
+                 status_text(status[21:0]));
+      end else begin
+        outcomes = {outcomes, status[0] !== 1'b1 ? "N" : (status[1] !== 1'b1 ? "P" : "W")};
+        fail($sformatf("restart sweep: second start %0d cycles after the first: MBIST_STATUS %s, expected %s", offset,
+                       status_text(status[21:0]), status_text(expected)));
+      end
+    end
+    $display("bist: restart sweep: %0d of %0d second runs reported the fault (. fault, P pass, W wrong place, N not done)",
+             passed, last - first + 1);
+    $display("bist: restart sweep: offsets %0d to %0d: %s", first, last, outcomes);
+  endtask
+
   // sequence
   initial begin
     string names;
@@ -359,6 +481,16 @@ module bist_tb;
       end
     end
 
+    if ($test$plusargs("restart_sweep")) begin
+      restart_sweep();
+      if (errors == 0) begin
+        $display("bist: PASS");
+        $finish;
+      end
+      $display("bist: %0d errors", errors);
+      $fatal(1, "bist: FAIL");
+    end
+
     // plan
     names = "";
     for (int r = 0; r < runs.size(); r++) begin
@@ -384,9 +516,14 @@ module bist_tb;
     end
   end
 
-  // Stop a hung simulation, about ten times the length of the runs.
+  // Stop a hung simulation, about ten times the length of the runs. The
+  // restart sweep makes two runs for each of its 111 trials.
   initial begin
-    #10ms;
+    if ($test$plusargs("restart_sweep")) begin
+      #200ms;
+    end else begin
+      #10ms;
+    end
     $display("bist: FAIL, time-out");
     $fatal(1, "bist: time-out");
   end
diff --git a/tests/netlist/idcode_tb.sv b/tests/netlist/idcode_tb.sv
index 50f4c77..bb91336 100644
--- a/tests/netlist/idcode_tb.sv
+++ b/tests/netlist/idcode_tb.sv
@@ -5,7 +5,7 @@ module idcode_tb;
 
   localparam real CLK_HALF_NS = 4.0;
   localparam real TCK_HALF_NS = 25.0;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A_0C0B;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
 
@@ -59,6 +59,17 @@ module idcode_tb;
 
   `include "tap_tasks.svh"
 
+  // Capture-IR loads 0001, which shifts out while the next code shifts in
+  task automatic load_ir(input logic [3:0] code);
+    logic [3:0] captured;
+    tap_ir(code, captured);
+    if (captured !== 4'b0001) begin
+      fail($sformatf("Capture-IR shifted out %b before %b, expected 0001", captured, code));
+    end else begin
+      $display("idcode: Capture-IR shifted out %b before %b", captured, code);
+    end
+  endtask
+
   task automatic check_idcode(input string where);
     logic [31:0] value;
     tap_dr(32, 32'd0, value);
@@ -71,7 +82,6 @@ module idcode_tb;
 
   initial begin
     logic tdo;
-    logic [3:0] captured;
 
     $display("idcode: expecting IDCODE %h, version %0d", IDCODE_VALUE, IDCODE_VALUE[31:28]);
 
@@ -84,12 +94,12 @@ module idcode_tb;
     check_idcode("after tap_trst_n");
 
     // Select another instruction, then IDCODE again
-    tap_ir(IR_BYPASS, captured);
-    tap_ir(IR_IDCODE, captured);
+    load_ir(IR_BYPASS);
+    load_ir(IR_IDCODE);
     check_idcode("after loading IDCODE");
 
     // Reset the TAP with five TMS cycles
-    tap_ir(IR_BYPASS, captured);
+    load_ir(IR_BYPASS);
     repeat (5) tap_step(1'b1, 1'b0, tdo);
     tap_step(1'b0, 1'b0, tdo);
     check_idcode("after five TMS cycles");
