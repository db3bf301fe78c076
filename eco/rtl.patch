diff --git a/rtl/chipinge_va.sv b/rtl/chipinge_va.sv
--- a/rtl/chipinge_va.sv
+++ b/rtl/chipinge_va.sv
@@ -280,6 +280,7 @@
   logic [3:0]  patch_lines;
   logic        patch_release;
   logic        framing_error;
+  logic        matching;
 
   va_distributor u_distributor (
     .clk(clk),
@@ -314,7 +315,8 @@
     .patch_close(patch_close),
     .patch_closed(patch_closed),
     .patch_lines(patch_lines),
-    .patch_release(patch_release)
+    .patch_release(patch_release),
+    .matching(matching)
   );
 
   // block matcher and line fit
@@ -415,6 +417,7 @@
     .match_shifts(match_shifts),
     .patch_close(patch_close),
     .framing_error(framing_error),
+    .matching(matching),
     .bist_mode(bist_mode),
     .bist_request(bist_chain_request),
     .bist_request_data(bist_chain_data),
diff --git a/rtl/va_bist_controller.sv b/rtl/va_bist_controller.sv
--- a/rtl/va_bist_controller.sv
+++ b/rtl/va_bist_controller.sv
@@ -101,7 +101,9 @@
 
   always_comb begin
     if (result_valid) begin
-      candidate_valid = (slice_count < 3'd4);
+      // Review 34: results that arrive before the matcher's engine has
+      // finished are left over from the previous run
+      candidate_valid = (slice_count < 3'd4) && patch_merged;
       candidate_fail = result_fail;
       candidate_macro = {1'b0, slice_count[1:0], result_index};
       candidate_address = result_address;
@@ -139,7 +141,7 @@
       fail_bit <= 6'd0;
       fail_count <= 16'd0;
     end else begin
-      if (result_valid && (slice_count < 3'd4)) begin
+      if (result_valid && (slice_count < 3'd4) && patch_merged) begin
         slice_count <= slice_count + 3'd1;
       end
       if (!result_valid && patch_done) begin
diff --git a/rtl/va_config_decoder.sv b/rtl/va_config_decoder.sv
--- a/rtl/va_config_decoder.sv
+++ b/rtl/va_config_decoder.sv
@@ -25,6 +25,7 @@
 
   input  logic        patch_close,
   input  logic        framing_error,
+  output logic        matching,
   input  logic        bist_mode,
   input  logic        bist_request,
   input  logic [20:0] bist_request_data,
@@ -67,7 +68,6 @@
   logic [1:0]  window_stride_field;
   logic [31:0] correction_base;
   logic        saturated;
-  logic        matching;
   logic        framing;
   logic [31:0] correction_a;
   logic [31:0] correction_b;
@@ -89,7 +89,8 @@
       REG_WEIGHTS_B: read_value = weights_b;
       REG_WINDOW: read_value = {14'd0, window_stride_field, 1'b0, window_start_field, 4'd0, window_lines_field};
       REG_CORR_BASE: read_value = correction_base;
-      REG_STATUS: read_value = {28'd0, framing, bist_mode, matching, saturated};
+      // Review 33: matching reads 1 from the cycle in which the patch closes
+      REG_STATUS: read_value = {28'd0, framing, bist_mode, matching || patch_close, saturated};
       REG_CORR_A: read_value = correction_a;
       REG_CORR_B: read_value = correction_b;
       REG_MATCH: read_value = {8'd0, match_result};
diff --git a/rtl/va_distributor.sv b/rtl/va_distributor.sv
--- a/rtl/va_distributor.sv
+++ b/rtl/va_distributor.sv
@@ -41,7 +41,8 @@
   output logic        patch_close,
   output logic        patch_closed,
   output logic [3:0]  patch_lines,
-  input  logic        patch_release
+  input  logic        patch_release,
+  input  logic        matching
 );
 
   localparam logic [6:0] LAST_BEAT = 7'(BEATS_PER_LINE - 1);
@@ -142,8 +143,10 @@
   // classify the waiting beat
   assign is_command = main_user[0];
   assign is_end_command = is_command && (main_data[63:56] == 8'h01) && (main_data[55:48] == REG_CONTROL) && main_data[1];
-  assign new_pass = !pass_open || (main_user[1] && (beat == 7'd0));
-  assign drained = (lead == 5'd0) && !patch_open && !close_pending && !patch_closed;
+  // Review 32: a first-of-pass beat ends the open pass wherever the count puts it
+  assign new_pass = !pass_open || main_user[1];
+  // Review 31: a pass also waits for the frame B correction of the previous one
+  assign drained = (lead == 5'd0) && !patch_open && !close_pending && !patch_closed && !matching;
 
   // band position of the waiting beat: block k holds beats b0 + k * stride and the next
   assign band_offset = beat - band_start;
@@ -247,7 +250,9 @@
   logic command_error;
 
   assign line_error = (start_pass || send_line) && ((main_last != line_done) || packet_open);
-  assign command_error = command_valid && command_ready && (beat != 7'd0);
+  // Review 32: a pass that starts with the count inside a line was cut short
+  // by a first-of-pass beat or an end_pass inside the line
+  assign command_error = ((command_valid && command_ready) || start_pass) && (beat != 7'd0);
   assign framing_error = line_error || command_error;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/va_idcode_version.sv b/rtl/va_idcode_version.sv
--- a/rtl/va_idcode_version.sv
+++ b/rtl/va_idcode_version.sv
@@ -5,8 +5,8 @@
 
   // One kit tie cell a bit, so that a metal-only change can step the
   // version by moving a bit onto the spare tie of the other polarity placed
-  // beside it. Version 2.
-  sg13g2_tielo u_bit0 (.L_LO(version[0]));
+  // beside it. Version 3.
+  sg13g2_tiehi u_bit0 (.L_HI(version[0]));
   sg13g2_tiehi u_bit1 (.L_HI(version[1]));
   sg13g2_tielo u_bit2 (.L_LO(version[2]));
   sg13g2_tielo u_bit3 (.L_LO(version[3]));
diff --git a/rtl/va_pkg.sv b/rtl/va_pkg.sv
--- a/rtl/va_pkg.sv
+++ b/rtl/va_pkg.sv
@@ -36,7 +36,8 @@
   localparam logic [31:0] WEIGHTS_A_RESET = 32'h2060_A0E0;
   localparam logic [31:0] WEIGHTS_B_RESET = 32'hE0A0_6020;
   localparam logic [31:0] REG_WINDOW_RESET = 32'h0000_3808;
-  localparam logic [31:0] IDCODE_VALUE = 32'h2C5A_0C0B;
+  // Version 3: release 1.3, the metal revision of release 1.2
+  localparam logic [31:0] IDCODE_VALUE = 32'h3C5A_0C0B;
 
   // correction limits
   localparam int TILT_LIMIT = 832;
diff --git a/rtl/va_slice_output.sv b/rtl/va_slice_output.sv
--- a/rtl/va_slice_output.sv
+++ b/rtl/va_slice_output.sv
@@ -143,7 +143,9 @@
 
   // Skid buffer at the east edge, ready from a register
   assign skid_in = {ret_in_bist, ret_in_first, ret_in_last, ret_in_data};
-  assign skid_push = ret_in_valid && ret_in_ready && !bist_start && (!bist_state || ret_in_bist);
+  // Review 34: a result beat is taken only once this slice's own engine has
+  // finished, so a beat of the previous run is never kept
+  assign skid_push = ret_in_valid && ret_in_ready && !bist_start && (!bist_state || (ret_in_bist && bist_done));
   assign skid_pop = (state == SEND_EAST || state == BIST_EAST) && skid_count != 2'd0 && ret_out_ready;
   assign skid_count_next = bist_start ? 2'd0 : skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
 
diff --git a/rtl/va_tap.sv b/rtl/va_tap.sv
--- a/rtl/va_tap.sv
+++ b/rtl/va_tap.sv
@@ -184,8 +184,10 @@
         held_address <= bist_fail_address;
         held_bit <= bist_fail_bit;
       end else if (confirm != 2'd0) begin
+        // Review 34: a done that falls before it is kept stays armed for the
+        // next done, which a start written during the previous run's done
+        // pulse is still waiting for
         if (!done_level) begin
-          armed <= 1'b0;
           confirm <= 2'd0;
         end else if (confirm == 2'd1) begin
           armed <= 1'b0;
