--- a/model/jcr_model.py
+++ b/model/jcr_model.py
@@ -208,6 +208,8 @@
     windows: list = field(default_factory=list)
     updates: list = field(default_factory=list)
     lane_parity_error: list = field(default_factory=lambda: [False] * 4)
+    dropped: list = field(default_factory=list)
+    cal_blocked: bool = False
 
 
 def run(groups, kernels, nom_delay, estimator=None):
@@ -215,7 +217,8 @@
 
     kernels holds the active bank of each lane (four mappings from phase to row word), or
     one mapping shared by all lanes. Group indices in the result are relative to g0, and
-    groups before g0 count as invalid with zero samples.
+    groups before g0 count as invalid with zero samples. A group that would be valid but
+    read a row with a parity error in any lane leaves invalid, with zero data in all lanes.
     """
     estimator = estimator or Estimator()
     if hasattr(kernels, "keys") or len(kernels) != 4:
@@ -230,24 +233,31 @@
     for g in range(len(groups)):
         out_valid = g >= WINDOW_BEFORE and g + WINDOW_AFTER < len(groups)
         out_valid = out_valid and all(valid[g - WINDOW_BEFORE:g + WINDOW_AFTER + 1])
+        positions = [position(acc[g], nom_delay[lane]) for lane in range(4)]
+        rows = [kernels[lane][phase] for lane, (_, phase) in enumerate(positions)]
+
+        # Only groups that would be valid are checked
+        dropped = False
+        for lane in range(4):
+            if out_valid and not row_parity_ok(rows[lane]):
+                result.lane_parity_error[lane] = True
+                dropped = True
+        if dropped:
+            out_valid = False
+            result.cal_blocked = True
+
         word = 0
         outputs = []
-        positions = []
         windows = []
-
         for lane in range(4):
-            shift, phase = position(acc[g], nom_delay[lane])
-            row = kernels[lane][phase]
-            coefs, _ = split_row(row)
-            w = window(samples, 4 * g + lane, shift)
+            coefs, _ = split_row(rows[lane])
+            w = window(samples, 4 * g + lane, positions[lane][0])
             y = mac(coefs, w) if out_valid else 0
-            if out_valid and not row_parity_ok(row):
-                result.lane_parity_error[lane] = True
             word |= to_unsigned(y, 16) << (16 * lane)
             outputs.append(y)
-            positions.append((shift, phase))
             windows.append(w)
 
+        result.dropped.append(dropped)
         result.corr_valid.append(out_valid)
         result.corr_data.append(word)
         result.lane_outputs.append(outputs)
