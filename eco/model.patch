--- a/model/pfe_model.py
+++ b/model/pfe_model.py
@@ -133,9 +133,10 @@
     )
 
 
-def pack_force(fx, fy, fz, index, neighbor):
+def pack_force(fx, fy, fz, index, neighbor, last=False):
     mask = 0xFFFFFFFF
-    return int(neighbor) << 127 | (index & 0x1FF) << 118 | (fz & mask) << 64 | (fy & mask) << 32 | fx & mask
+    return (int(neighbor) << 127 | (index & 0x1FF) << 118 | int(last) << 96 | (fz & mask) << 64 | (fy & mask) << 32
+            | fx & mask)
 
 
 def unpack_force(record):
@@ -148,6 +149,7 @@
         signed(record >> 64 & 0xFFFFFFFF),
         record >> 118 & 0x1FF,
         record >> 127 & 1,
+        record >> 96 & 1,
     )
 
 
@@ -339,7 +341,7 @@
                 home_sum[axis] += force[axis]
         records.append(pack_force(*(sat32(value) for value in home_sum), i, False))
     for j, total in enumerate(neighbor_sums):
-        records.append(pack_force(*total, j, True))
+        records.append(pack_force(*total, j, True, j == len(neighbor_sums) - 1))
     slots = len(neighbor_records) // lanes
     return records, clamps, issue_stalls(len(home_records), slots), kept
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -375,6 +375,11 @@
     home, neighbors = good(7, 2, 516)
     case.beats += region_pair(home, neighbors)
     case.beats += region_pair(*good(8))
+
+    # part_first where the last neighbor beat is due, while the region pair ahead still runs
+    home, neighbors = good(9, 6, 10)
+    case.beats += set_beats(home, first=True) + set_beats(neighbors)[:-1]
+    case.beats += region_pair(*good(10))
     return case
 
 
@@ -406,9 +411,28 @@
 
 
 def lanes1():
-    case = Case("lanes1", "One-lane build with one region pair of 32 home and 256 neighbor records.", lanes=1)
+    case = Case("lanes1", "One-lane build with region pairs of 32 home and 256 neighbor records, of 2 home and 260 "
+                "neighbor records, 4 past the one-lane capacity, and of 6 home and 6 neighbor records.", lanes=1)
     crystal = Crystal(seed=9, probe_rate=0.02)
     case.beats = region_pair(*crystal.region([0.3, 0.2, 0.1], 32, 256, reach=5))
+    case.beats += region_pair(*crystal.region([4 * SPACING + 0.3, 0.2, 0.1], 2, 260, reach=5))
+    case.beats += region_pair(*crystal.region([8 * SPACING + 0.3, 0.2, 0.1], 6, 6, reach=2))
+    return case
+
+
+def last_reset():
+    case = Case("last_reset", "A region pair whose last record meets core resets swept over the output FIFO and "
+                "stage, and the region pair that follows each reset.")
+    crystal = Crystal(seed=12, probe_rate=0.05)
+    first = crystal.region([0.3, 0.2, 0.1], 4, 8, reach=2)
+    second = crystal.region([4 * SPACING + 0.3, 0.2, 0.1], 6, 10, reach=2)
+    case.beats = region_pair(*first) + region_pair(*second)
+
+    # the bench holds every record of the first region pair in the output FIFO and stage, 16 and 2 entries, and
+    # tells them apart by their forces
+    count = len(first[0]) + len(first[1])
+    assert count <= 16 + 2
+    assert all(model.unpack_force(record)[:3] != (0, 0, 0) for record in case.evaluate().records[:count])
     return case
 
 
@@ -833,7 +857,7 @@
 
 
 BUILDERS = (workload, tables_case, backpressure, short_sets, self_region, drops, framing, core_reset, lanes1,
-            extremes, stall_saturation)
+            extremes, stall_saturation, last_reset)
 
 
 def main():
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -343,6 +343,35 @@
         assert len(engine.records) == 2 + capacity
 
 
+# LAST on the last neighbor record of every region pair that runs
+
+def last_flags(records):
+    return [n for n, record in enumerate(records) if model.unpack_force(record)[5]]
+
+
+def check_last(records):
+    for n, record in enumerate(records):
+        neighbor, last = model.unpack_force(record)[4:]
+        ends = n + 1 == len(records) or not records[n + 1] >> 127
+        assert last == (neighbor and ends), n
+        assert record >> 97 & (1 << 21) - 1 == 0, n
+
+
+def test_last_flag():
+    for lanes, capacity in ((2, 512), (1, 256)):
+        engine = configured(lanes)
+        home, neighbors = region(4, 8)
+        _, many = region(0, capacity + 4)
+        stream(engine, gen_cases.region_pair(home, neighbors))
+        stream(engine, gen_cases.set_beats(home, first=True) + gen_cases.set_beats(neighbors)[:-1])
+        stream(engine, gen_cases.region_pair(home[:2], many))
+        stream(engine, gen_cases.region_pair(home, home, self_flag=True))
+        ends = [11, 13 + capacity, 21 + capacity]
+        assert last_flags(engine.records) == ends
+        assert [model.unpack_force(engine.records[n])[3:5] for n in ends] == [(7, 1), (capacity - 1, 1), (3, 1)]
+        check_last(engine.records)
+
+
 def test_core_reset():
     engine = configured()
     home, neighbors = region(4, 8)
@@ -378,6 +407,7 @@
         for build in gen_cases.BUILDERS:
             case = build()
             case.write(scratch)
+            check_last(case.engine.records)
             for path in sorted(Path(scratch, case.name).iterdir()):
                 committed = ROOT / "tests" / "cases" / case.name / path.name
                 assert committed.read_bytes() == path.read_bytes(), committed
