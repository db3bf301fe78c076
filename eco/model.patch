diff --git a/model/make_cases.py b/model/make_cases.py
index 4b77e58..5e05967 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -486,6 +486,48 @@ def short_runs():
     return stream
 
 
+# A pass closed after its frame A line 0 alone, right after a restart, and
+# then a matched pass, whose frame A takes the restart's correction.
+def short_pass_restart():
+    stream = Stream()
+    frame_a, frame_b = breast_pass(111, 3, depth_shift(1.0, 0.2))
+    stream.run_pass(frame_a, frame_b)
+    stream.packet(write(vm.REG_CONTROL, END_PASS))
+    stream.packet(write(vm.REG_CORR_BASE, 0x0010_0100), write(vm.REG_CONTROL, RESTART))
+    frame_a, frame_b = breast_pass(112, 1, depth_shift(0.0, 0.0))
+    stream.line(frame_a[0], first=True)
+    stream.packet(write(vm.REG_CONTROL, END_PASS))
+    frame_a, frame_b = breast_pass(113, 6, depth_shift(-1.0, 0.3))
+    stream.run_pass(frame_a, frame_b)
+    stream.packet(write(vm.REG_CONTROL, END_PASS))
+    return stream
+
+
+# A first-of-pass beat on beat 127 of the last frame B line, which the
+# source cut to 127 beats without tlast.
+def first_flag_in_line():
+    stream = Stream()
+    frame_a, frame_b = breast_pass(121, 2, depth_shift(1.0, 0.0))
+    stream.line(frame_a[0], first=True)
+    stream.line(frame_b[0])
+    stream.line(frame_a[1])
+    stream.line(frame_b[1][:8 * (vm.BEATS_PER_LINE - 1)], ends=())
+    frame_a, frame_b = breast_pass(122, 6, depth_shift(-1.0, 0.4))
+    stream.run_pass(frame_a, frame_b)
+    stream.packet(write(vm.REG_CONTROL, END_PASS))
+    return stream
+
+
+# A matched pass closed by end_pass, in a packet left open so that a testbench
+# can read STATUS right behind it.
+def matching_status():
+    stream = Stream()
+    frame_a, frame_b = breast_pass(131, 6, depth_shift(1.0, -0.2))
+    stream.run_pass(frame_a, frame_b)
+    stream.packet(write(vm.REG_CONTROL, END_PASS), closed=False)
+    return stream
+
+
 # files
 def write_case(name, stream):
     model = vm.run(stream.beats)
@@ -513,6 +555,7 @@ def write_case(name, stream):
             (f"pass{record.index}_match", f"0x{vm.pack_match(record.shifts):06x}"),
         ]
     facts += [(name.lower(), f"0x{value:08x}") for name, value in model.registers().items()]
+    facts.append(("skip_passes", f"0x{model.skipped_passes():08x}"))
     with open(os.path.join(folder, "info.txt"), "w") as handle:
         handle.write(f"// {HEADER}\n")
         for key, value in facts:
@@ -536,6 +579,9 @@ def main():
         "last_three": last_three,
         "pass_writes": pass_writes,
         "short_runs": short_runs,
+        "short_pass_restart": short_pass_restart,
+        "first_flag_in_line": first_flag_in_line,
+        "matching_status": matching_status,
     }
     selected = sys.argv[1:] or list(cases)
     for name in selected:
diff --git a/model/va_model.py b/model/va_model.py
index a3f3d1f..84818c7 100644
--- a/model/va_model.py
+++ b/model/va_model.py
@@ -240,6 +240,7 @@ class PassRecord:
     lines_a: list = field(default_factory=list)
     lines_b: list = field(default_factory=list)
     patch_closed: bool = False
+    unspecified: bool = False
     words: np.ndarray = None
 
     @property
@@ -339,10 +340,13 @@ class Model:
         self.corr_b = pack_correction(drift, tilt)
         self.match = pack_match(shifts)
 
+    # A pass cut inside a step keeps its whole steps, and its output is not
+    # specified, so the model gives none for it.
     def close_pass(self):
         record = self.current
         if len(record.lines_a) != len(record.lines_b):
-            raise ModelError(f"beat {self.position}: pass ends after a frame A line")
+            record.lines_a.pop()
+            record.unspecified = True
         if not record.patch_closed:
             self.close_patch()
         if record.steps:
@@ -435,7 +439,8 @@ class Model:
             if beat.user & 2 or self.current is None:
                 self.start_pass()
         elif beat.user & 2:
-            raise ModelError(f"beat {self.position}: first-of-pass flag inside a line")
+            self.cut_line()
+            self.start_pass()
         self.line.append(beat.data)
         at_end = len(self.line) == BEATS_PER_LINE
         if beat.last != at_end:
@@ -453,6 +458,13 @@ class Model:
         if not record.patch_closed and record.steps == record.window_lines:
             self.close_patch()
 
+    # A first-of-pass beat inside a line ends the pass there and sets
+    # STATUS.framing, and the beat starts the next pass as its beat 0.
+    def cut_line(self):
+        self.line = []
+        self.framing = True
+        self.current.unspecified = True
+
     def finish(self):
         if self.line:
             raise ModelError("stream ends inside a line")
@@ -465,11 +477,22 @@ class Model:
 
     def voxel_beats(self):
         for record in self.passes:
+            if record.unspecified:
+                continue
             for step, row in enumerate(record.words):
                 for index, word in enumerate(row.tolist()):
                     user = 2 if step == 0 and index == 0 else 0
                     yield Beat(user, int(index == BEATS_PER_STEP - 1), word)
 
+    # Passes without a specified output come first, and a testbench skips
+    # their beats up to the first pass marker after them.
+    def skipped_passes(self):
+        skipped = [record.unspecified for record in self.passes if record.steps]
+        leading = skipped.index(False) if False in skipped else len(skipped)
+        if any(skipped[leading:]):
+            raise ModelError("a pass with an unspecified output follows one with output")
+        return leading
+
     def registers(self):
         return {
             "STATUS": self.status(),
