--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -125,8 +125,58 @@
     groups = tone_groups(32, 0x0800, 300)
     result = jcr.run(groups, [rows, bad, rows, rows], [0x000, 0x040, 0x080, 0x0C0])
     assert result.lane_parity_error == [False, True, False, False]
+    assert result.cal_blocked
     reference = jcr.run(groups, rows, [0x000, 0x040, 0x080, 0x0C0])
-    assert result.corr_data == reference.corr_data
+    assert any(reference.corr_valid)
+    assert result.dropped == reference.corr_valid
+    assert not any(result.corr_valid)
+    assert all(data == 0 for data in result.corr_data)
+
+
+def ramp_groups(count, seed=4):
+    """Lane 0 held at -38 with the tone phase at a quarter cycle and f = 0, so that every
+    block raises E by 38 and the accumulator climbs by one LSB a group after the first update."""
+    rng = random.Random(seed)
+    return [(True, [-38] + [rng.randint(-400, 400) for _ in range(3)]) for _ in range(count)]
+
+
+def test_bad_row_drops_only_its_groups(rows):
+    estimator = jcr.Estimator(enabled=True, tone_freq=0, tone_phase=0x4000, est_shift=13)
+    nom_delay = [0x010, 0x020, 0x030, 0x040]
+    groups = ramp_groups(400)
+    reference = jcr.run(groups, rows, nom_delay, estimator)
+    assert reference.acc[41] == 0 and reference.acc[42] == 38
+    assert all(reference.acc[g] == g - 4 for g in range(42, 400))
+
+    # Lane 2 fails at one phase, lane 3 at two neighbouring ones
+    lane2 = list(rows)
+    lane3 = list(rows)
+    lane2[0x90] = jcr.make_row(jcr.split_row(rows[0x90])[0], inject=True)
+    for phase in (0x70, 0x71):
+        lane3[phase] = jcr.make_row(jcr.split_row(rows[phase])[0], inject=True)
+    result = jcr.run(groups, [rows, rows, lane2, lane3], nom_delay, estimator)
+
+    dropped = [g for g in range(400) if result.dropped[g]]
+    first_pass = [0x70 - 0x040 + 4, 0x71 - 0x040 + 4, 0x90 - 0x030 + 4]
+    assert dropped == first_pass + [g + 256 for g in first_pass]
+    assert result.lane_parity_error == [False, False, True, True]
+    assert result.cal_blocked
+    for g in range(400):
+        if g in dropped:
+            assert reference.corr_valid[g]
+            assert not result.corr_valid[g] and result.corr_data[g] == 0
+        else:
+            assert result.corr_valid[g] == reference.corr_valid[g]
+            assert result.corr_data[g] == reference.corr_data[g]
+
+    # A dropped group's record is invalid and moves no row
+    records = jcr.capture(result, 0, dropped[0] % 8, 0x4000, 0, count=40)
+    assert not records[dropped[0] // 8].valid
+    assert records[dropped[0] // 8].y == 0
+    settings = jcr.CalSettings(mu_shift=14, tone_amp=0, tone_freq=0, nom_delay=nom_delay[0])
+    row = records[dropped[0] // 8].phase
+    assert all(record.phase != row for record in records if record.valid)
+    assert jcr.update_pass(rows, records, settings).rows[row] == rows[row]
 
 
 # Positions
