--- a/model/jcr_model.py
+++ b/model/jcr_model.py
@@ -212,13 +212,15 @@
     cal_blocked: bool = False
 
 
-def run(groups, kernels, nom_delay, estimator=None):
+def run(groups, kernels, nom_delay, estimator=None, keep_bad_rows=False):
     """Runs the corrector from g0 over groups, a list of (valid, samples).
 
     kernels holds the active bank of each lane (four mappings from phase to row word), or
     one mapping shared by all lanes. Group indices in the result are relative to g0, and
     groups before g0 count as invalid with zero samples. A group that would be valid but
-    read a row with a parity error in any lane leaves invalid, with zero data in all lanes.
+    read a row with a parity error in any lane leaves invalid, with zero data in all lanes,
+    unless keep_bad_rows (CTRL.KEEP_BAD_ROWS) is set. It then leaves valid, computed from
+    the rows as read, and sets the lane flags but not CAL_BLOCKED.
     """
     estimator = estimator or Estimator()
     if hasattr(kernels, "keys") or len(kernels) != 4:
@@ -242,6 +244,8 @@
             if out_valid and not row_parity_ok(rows[lane]):
                 result.lane_parity_error[lane] = True
                 dropped = True
+        if keep_bad_rows:
+            dropped = False
         if dropped:
             out_valid = False
             result.cal_blocked = True
