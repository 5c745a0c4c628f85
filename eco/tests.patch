# ============================================================================
# tests.patch -- ECO test case and model checks
# ============================================================================

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -27,8 +27,8 @@
 CASES_DIR = os.path.join(HERE, "cases")
 
 
-def settings(track_en=(1, 1, 1, 1), init_offset=(28, 28, 28, 28)):
-    return Settings(tuple(track_en), tuple(init_offset))
+def settings(track_en=(1, 1, 1, 1), init_offset=(28, 28, 28, 28), suspend=(0, 0, 0, 0)):
+    return Settings(tuple(track_en), tuple(init_offset), tuple(suspend))
 
 
 # ============================================================================
@@ -236,6 +236,47 @@
     return sectors
 
 
+# Initial offsets at the edges of phases away from the bit centre. The first
+# updates then move the phase, so a suspension shows at the output.
+EDGE_OFFSETS = np.array([7, 8, 15, 16, 47, 48, 55, 56])
+
+
+def suspend():
+    """Suspension of offset updates at N = 1 and N = 7 in every engine.
+
+    Sector 0 comes first after reset and sector 1 right behind it. Then, for
+    each lane k, a sector in which lane k has a share of 10 steps, shorter
+    than the suspension at N = 7, is followed by one with N = 1 in lane k,
+    and a 10-step share at N = 1 by one with N = 7. Sectors of up to four
+    windows take one slot each, so fields of three sectors are in flight at
+    once. Other lanes draw N, and a few sectors clear tracking or end in an
+    idle-padded window.
+    """
+    channel = Channel(1905, ChannelConfig(noise=14.0, drift_amplitude=0.2, drift_period=700.0))
+    rng = np.random.RandomState(1906)
+    plan = [(512, (1, 7, 1, 7)), (512, (7, 1, 7, 1))]
+    for k in range(N_ENGINES):
+        for short, after in ((7, 1), (1, 7)):
+            drawn = [int(x) for x in rng.randint(0, 8, size=N_ENGINES)]
+            plan.append((64 * k + 10, tuple(short if j == k else drawn[j] for j in range(N_ENGINES))))
+            drawn = [int(x) for x in rng.randint(0, 8, size=N_ENGINES)]
+            plan.append((256, tuple(after if j == k else drawn[j] for j in range(N_ENGINES))))
+    plan += [(64, (7, 0, 0, 0)), (64, (1, 0, 0, 0)), (64, (4, 0, 0, 0)), (64, (0, 0, 0, 0)),
+             (5 * 64 + 30, (3, 5, 2, 6)), (256, (2, 6, 7, 1)), (9 * 64 + 40, (6, 3, 4, 5))]
+
+    stimuli = []
+    for s, (n_steps, fields) in enumerate(plan):
+        noapr = s % 3 == 0
+        terminated = s % 2 == 1
+        track_en = [1, 1, 1, 1]
+        if s in (3, 20):
+            track_en[s % N_ENGINES] = 0
+        init_offset = [int(x) for x in rng.choice(EDGE_OFFSETS, size=N_ENGINES)]
+        stimuli.append(build_sector(channel, n_steps, noapr, terminated,
+                                    settings(track_en, init_offset, fields)))
+    return stimuli
+
+
 CASES = {
     "workload": workload,
     "uneven": uneven,
@@ -245,6 +286,7 @@
     "passes": passes,
     "short": short,
     "stress": stress,
+    "suspend": suspend,
 }
 
 
--- a/tests/test_suspend.py
+++ b/tests/test_suspend.py
@@ -0,0 +1,160 @@
+# ============================================================================
+# test_suspend.py -- model checks of the update suspension
+# ============================================================================
+
+import os
+import sys
+
+import pytest
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+sys.path.insert(0, os.path.join(HERE, "..", "model"))
+sys.path.insert(0, HERE)
+
+from case_files import N_ENGINES, Settings, read_case, write_case  # noqa: E402
+from channel import Channel, ChannelConfig, build_sector  # noqa: E402
+from detector_model import DetectorModel, Dump, compare  # noqa: E402
+
+START_OFFSET = 8
+FULL_STEPS = 512
+PARTIAL_STEPS = 64 * (N_ENGINES - 1) + 10
+PARTIAL_LANE = N_ENGINES - 1
+
+
+# ============================================================================
+# Helpers
+# ============================================================================
+
+def make_sector(seed, n_steps, suspend, track_en=1, offset=START_OFFSET):
+    channel = Channel(seed, ChannelConfig(noise=10.0, drift_amplitude=0.2, drift_period=700.0))
+    config = Settings((track_en,) * N_ENGINES, (offset,) * N_ENGINES, (suspend,) * N_ENGINES)
+    return build_sector(channel, n_steps, False, False, config).sector
+
+
+def forward_offsets(tmp_path, sectors, faults=()):
+    """Offsets of every state entering each step of the last sector, by lane."""
+    last = len(sectors) - 1
+    folder = str(tmp_path / "dump")
+    dump = Dump(folder, {last})
+    model = DetectorModel(faults, dump)
+    model.run(sectors)
+    dump.close()
+    offsets = []
+    for lane in range(N_ENGINES):
+        steps = []
+        with open(os.path.join(folder, f"forward_lane{lane}.txt")) as handle:
+            for line in handle:
+                _, _, valid, word = line.split()
+                word = int(word, 16)
+                if int(valid):
+                    steps.append([(word >> (16 * s + 10)) & 63 for s in range(16)])
+        offsets.append(steps)
+    return offsets
+
+
+def held_steps(steps):
+    """Number of leading steps that every state enters at the start offset."""
+    count = 0
+    for offsets in steps:
+        if any(offset != START_OFFSET for offset in offsets):
+            break
+        count += 1
+    return count
+
+
+# ============================================================================
+# Step rule
+# ============================================================================
+
+# Steps 0 to 8 N - 1 are suspended, so every state enters steps 0 to 8 N at
+# the start offset and step 8 N + 1 at an updated one.
+@pytest.mark.parametrize("suspend", [1, 7])
+def test_sector_after_reset(tmp_path, suspend):
+    offsets = forward_offsets(tmp_path, [make_sector(11, FULL_STEPS, suspend)])
+    for lane in range(N_ENGINES):
+        assert held_steps(offsets[lane]) == 8 * suspend + 1, lane
+
+
+@pytest.mark.parametrize("suspend", [1, 7])
+def test_back_to_back_sector(tmp_path, suspend):
+    sectors = [make_sector(12, FULL_STEPS, 7 - suspend), make_sector(13, FULL_STEPS, suspend)]
+    offsets = forward_offsets(tmp_path, sectors)
+    for lane in range(N_ENGINES):
+        assert held_steps(offsets[lane]) == 8 * suspend + 1, lane
+
+
+@pytest.mark.parametrize("suspend", [1, 7])
+def test_sector_after_short_partial_share(tmp_path, suspend):
+    sectors = [make_sector(14, PARTIAL_STEPS, 3), make_sector(15, FULL_STEPS, suspend)]
+    offsets = forward_offsets(tmp_path, sectors)
+    assert held_steps(offsets[PARTIAL_LANE]) == 8 * suspend + 1
+
+
+def test_share_shorter_than_suspension(tmp_path):
+    offsets = forward_offsets(tmp_path, [make_sector(16, PARTIAL_STEPS, 7)])
+    assert len(offsets[PARTIAL_LANE]) == 10
+    assert held_steps(offsets[PARTIAL_LANE]) == 10
+
+
+def test_tracking_disabled_never_moves(tmp_path):
+    offsets = forward_offsets(tmp_path, [make_sector(17, FULL_STEPS, 3, track_en=0)])
+    for lane in range(N_ENGINES):
+        assert held_steps(offsets[lane]) == len(offsets[lane]), lane
+
+
+def test_zero_field_updates_from_step_zero(tmp_path):
+    offsets = forward_offsets(tmp_path, [make_sector(18, FULL_STEPS, 0)])
+    assert any(held_steps(offsets[lane]) == 1 for lane in range(N_ENGINES))
+
+
+def test_output_does_not_depend_on_sector_before():
+    sector = make_sector(19, FULL_STEPS, 1)
+    alone = DetectorModel().run([sector])[0]
+    for before in (make_sector(20, FULL_STEPS, 7), make_sector(21, PARTIAL_STEPS, 5)):
+        assert DetectorModel().run([before, sector])[1] == alone
+
+
+# ============================================================================
+# The checks can fail
+# ============================================================================
+
+# A model that takes the suspension from the step count alone updates at
+# step 0 after a full share, where the count still holds 63.
+@pytest.mark.parametrize("suspend", [1, 7])
+def test_stale_count_model_fails_back_to_back(tmp_path, suspend):
+    sectors = [make_sector(12, FULL_STEPS, 7 - suspend), make_sector(13, FULL_STEPS, suspend)]
+    offsets = forward_offsets(tmp_path, sectors, faults=["stale_step"])
+    assert all(held_steps(offsets[lane]) == 1 for lane in range(N_ENGINES))
+
+
+def test_stale_count_model_fails_after_partial_share(tmp_path):
+    sectors = [make_sector(14, PARTIAL_STEPS, 3), make_sector(15, FULL_STEPS, 1)]
+    offsets = forward_offsets(tmp_path, sectors, faults=["stale_step"])
+    assert held_steps(offsets[PARTIAL_LANE]) == 1
+
+
+def test_stale_count_model_fails_case_replay():
+    sectors, expected = read_case(os.path.join(HERE, "cases", "suspend"))
+    produced = DetectorModel(faults=["stale_step"]).run(sectors)
+    assert compare(expected, produced) != []
+
+
+# ============================================================================
+# Case files
+# ============================================================================
+
+def test_suspend_case_replays():
+    sectors, expected = read_case(os.path.join(HERE, "cases", "suspend"))
+    assert any(any(sector.settings.suspend) for sector in sectors)
+    assert compare(expected, DetectorModel().run(sectors)) == []
+
+
+def test_sector_words_widen_only_with_a_field(tmp_path):
+    for suspend, digits in ((0, 32), (5, 40)):
+        sector = make_sector(22, 64, suspend)
+        folder = str(tmp_path / f"field{suspend}")
+        write_case(folder, [sector], DetectorModel().run([sector]))
+        with open(os.path.join(folder, "sectors.memh")) as handle:
+            assert len(handle.readline().strip()) == digits
+        sectors, _ = read_case(folder)
+        assert sectors[0].settings == sector.settings
