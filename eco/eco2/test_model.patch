--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -179,6 +179,43 @@
     assert jcr.update_pass(rows, records, settings).rows[row] == rows[row]
 
 
+def test_keep_bad_rows_passes_groups_on(rows):
+    estimator = jcr.Estimator(enabled=True, tone_freq=0, tone_phase=0x4000, est_shift=13)
+    nom_delay = [0x010, 0x020, 0x030, 0x040]
+    groups = ramp_groups(400)
+    lane2 = list(rows)
+    lane2[0x90] = jcr.make_row(jcr.split_row(rows[0x90])[0], inject=True)
+
+    # A coefficient bit flipped in the row as stored: parity fails, and lane 3 computes from the bad value
+    lane3 = list(rows)
+    lane3[0x70] = rows[0x70] ^ (1 << (12 * 6 + 9))
+    flipped = list(rows)
+    flipped[0x70] = jcr.make_row(jcr.split_row(lane3[0x70])[0])
+    assert not jcr.row_parity_ok(lane3[0x70])
+
+    kernels = [rows, rows, lane2, lane3]
+    dropped = jcr.run(groups, kernels, nom_delay, estimator)
+    kept = jcr.run(groups, kernels, nom_delay, estimator, keep_bad_rows=True)
+    reference = jcr.run(groups, [rows, rows, rows, flipped], nom_delay, estimator)
+    bad = [g for g in range(400) if dropped.dropped[g]]
+    assert bad == [0x70 - 0x040 + 4, 0x90 - 0x030 + 4, 0x70 - 0x040 + 4 + 256, 0x90 - 0x030 + 4 + 256]
+    assert kept.corr_valid == reference.corr_valid
+    assert kept.corr_data == reference.corr_data
+    assert kept.corr_data[bad[0]] != jcr.run(groups, rows, nom_delay, estimator).corr_data[bad[0]]
+    assert not any(kept.dropped)
+    assert kept.lane_parity_error == [False, False, True, True]
+    assert dropped.lane_parity_error == kept.lane_parity_error
+    assert dropped.cal_blocked and not kept.cal_blocked
+
+    # Records of kept groups are valid and move their rows
+    records = jcr.capture(kept, 0, bad[0] % 8, 0x4000, 0, count=40)
+    assert records[bad[0] // 8].valid
+    assert records[bad[0] // 8].y == kept.lane_outputs[bad[0]][0]
+    settings = jcr.CalSettings(mu_shift=14, tone_amp=0, tone_freq=0, nom_delay=nom_delay[0])
+    row = records[bad[0] // 8].phase
+    assert row in jcr.update_pass(rows, records, settings).written
+
+
 # Positions
 
 @pytest.mark.parametrize("acc, nom_delay, expected", [
