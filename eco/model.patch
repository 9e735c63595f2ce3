--- a/model/pfe_model.py
+++ b/model/pfe_model.py
@@ -12,6 +12,9 @@
 HOME_BEATS = 64
 NEIGHBOR_RECORDS = 512
 
+# bits 15:8 of the ID
+METAL_REVISION = 1
+
 # register offsets
 ID = 0x000
 CTRL = 0x004
@@ -29,6 +32,19 @@
 
 COUNTERS = {DISCARD_COUNT: "discard", CLAMP_COUNT: "clamp", STALL_COUNT: "stall", REGION_COUNT: "region"}
 
+# STATUS bits
+LOADED = 2
+OVERRUN = 4
+SATURATED = 8
+
+# sites that set SATURATED, one bit each in a region pair's saturation word
+FORCE_SITE = 1       # shifted by the lane
+NEIGHBOR_SITE = 4    # shifted by the lane
+HOME_SITE = 16
+
+# A force conversion saturates by its exponent field alone, so -2^31 counts although it converts exactly.
+SATURATED_FIELD = 158
+
 FUNCTION = 0
 SPECIES = 1
 FRACTION = 2
@@ -209,7 +225,7 @@
     keep = bool(valid_i and valid_j and (not self_region or j > i) and r2 != 0 and r2 < cutoff)
     step.update(dx=dx, dy=dy, dz=dz, r2=r2, keep=keep)
     if r2 == 0:
-        step.update(clamped=False, fx=0, fy=0, fz=0)
+        step.update(clamped=False, saturated=False, fx=0, fy=0, fz=0)
         return step
 
     # normalization and table index
@@ -259,6 +275,7 @@
     f = fsub(s, d)
     fx_fp, fy_fp, fz_fp = (fmul(f, fixed_to_fp32(delta)) for delta in (dx, dy, dz))
     step.update(a=a, b=b, rep=rep, c=c, d=d, s=s, f=f, fx_fp=fx_fp, fy_fp=fy_fp, fz_fp=fz_fp)
+    step["saturated"] = keep and any(word >> 23 & 0xFF >= SATURATED_FIELD for word in (fx_fp, fy_fp, fz_fp))
     if keep:
         step.update(fx=fp32_to_int32(fx_fp), fy=fp32_to_int32(fy_fp), fz=fp32_to_int32(fz_fp))
     else:
@@ -321,6 +338,7 @@
     records = []
     clamps = 0
     kept = 0
+    sites = 0
     for i, home in enumerate(home_records):
         xi, yi, zi, _, valid_i = unpack_record(home)
         home_sum = [0, 0, 0]
@@ -328,22 +346,31 @@
             xj, yj, zj, _, valid_j = neighbor_coordinates[j]
             r2 = (xi - xj) ** 2 + (yi - yj) ** 2 + (zi - zj) ** 2
             force = (0, 0, 0)
+            lane = j % lanes
             if valid_i and valid_j and (not self_region or j > i) and 0 < r2 < cutoff:
                 step = pair_trace(home, neighbor, tables, cutoff, table_base, self_region, i, j)
                 force = (step["fx"], step["fy"], step["fz"])
                 clamps += step["clamped"]
                 kept += 1
+                if step["saturated"]:
+                    sites |= FORCE_SITE << lane
 
             # zero replacement at i = 0 and saturating subtract
             old = [0, 0, 0] if i == 0 else neighbor_sums[j]
-            neighbor_sums[j] = [sat32(old[axis] - force[axis]) for axis in range(3)]
+            difference = [old[axis] - force[axis] for axis in range(3)]
+            neighbor_sums[j] = [sat32(value) for value in difference]
+            if neighbor_sums[j] != difference:
+                sites |= NEIGHBOR_SITE << lane
             for axis in range(3):
                 home_sum[axis] += force[axis]
-        records.append(pack_force(*(sat32(value) for value in home_sum), i, False))
+        home_record = [sat32(value) for value in home_sum]
+        if home_record != home_sum:
+            sites |= HOME_SITE
+        records.append(pack_force(*home_record, i, False))
     for j, total in enumerate(neighbor_sums):
         records.append(pack_force(*total, j, True, j == len(neighbor_sums) - 1))
     slots = len(neighbor_records) // lanes
-    return records, clamps, issue_stalls(len(home_records), slots), kept
+    return records, clamps, issue_stalls(len(home_records), slots), kept, sites
 
 
 # engine at the transaction level
@@ -361,6 +388,7 @@
     def core_reset(self):
         self.enable = False
         self.overrun = False
+        self.saturated = False
         self.counters = dict(discard=0, clamp=0, stall=0, region=0)
         self.stall_exact = True
         self.state = "first"
@@ -370,6 +398,7 @@
         self.loaded = deque()
         self.records = []
         self.kept_pairs = []
+        self.saturation = []
 
     def count(self, name, amount=1):
         self.counters[name] = min(0xFFFF, self.counters[name] + amount)
@@ -411,13 +440,15 @@
     def start(self):
         while self.enable and self.loaded:
             home, neighbors, self_region = self.loaded.popleft()
-            records, clamps, stalls, kept = run_region_pair(
+            records, clamps, stalls, kept, sites = run_region_pair(
                 home, neighbors, self_region, self.lanes, self.tables, self.cutoff, self.table_base
             )
             if len(neighbors) // self.lanes < 2:
                 self.stall_exact = False
             self.records += records
             self.kept_pairs.append(kept)
+            self.saturation.append(sites)
+            self.saturated |= bool(sites)
             self.count("clamp", clamps)
             self.count("stall", stalls)
             self.count("region")
@@ -436,8 +467,10 @@
             self.enable = bool(data & 1)
             self.start()
         elif address == STATUS:
-            if data & 4:
+            if data & OVERRUN:
                 self.overrun = False
+            if data & SATURATED:
+                self.saturated = False
         elif address == CUTOFF_LO:
             self.cutoff = self.cutoff & ~0xFFFFFFFF | data
         elif address == CUTOFF_HI:
@@ -463,11 +496,11 @@
 
     def apb_read(self, address):
         if address == ID:
-            return 0x50FE0000 + self.lanes
+            return 0x50FE0000 | METAL_REVISION << 8 | self.lanes
         if address == CTRL:
             return int(self.enable)
         if address == STATUS:
-            return int(bool(self.loaded)) << 1 | int(self.overrun) << 2
+            return LOADED * bool(self.loaded) | OVERRUN * self.overrun | SATURATED * self.saturated
         if address == CUTOFF_LO:
             return self.cutoff & 0xFFFFFFFF
         if address == CUTOFF_HI:
@@ -489,6 +522,7 @@
             self.counters["discard"],
             self.counters["region"],
             int(self.overrun),
+            int(self.saturated),
         ]
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -127,6 +127,8 @@
         self.rewrite_after = None
         self.check_stall = True
         self.pause_pairs = None
+        self.clear_after_pairs = False
+        self.pair_words = None
 
     def evaluate(self, beats=None):
         engine = model.Engine(self.lanes)
@@ -139,7 +141,10 @@
             if index == self.rewrite_after:
                 for address, data in self.rewrite:
                     assert engine.apb_write(address, data)
+            started = len(engine.kept_pairs)
             engine.beat_word(word)
+            if self.clear_after_pairs and len(engine.kept_pairs) > started:
+                engine.apb_write(model.STATUS, model.OVERRUN | model.SATURATED)
         self.engine = engine
         return engine
 
@@ -168,15 +173,19 @@
             write_hex(folder / "readback.hex", 256, readback)
         if self.pause_pairs:
             write_hex(folder / "pause.hex", 64, self.pause_words())
+        if self.pair_words:
+            write_hex(folder / "saturated.hex", 64, self.pair_words)
         (folder / "README").write_text(
             "%s Generated by model/gen_cases.py and not to be edited by hand.\n" % self.summary
         )
         kept = engine.kept_pairs
         if len(kept) > 8:
             kept = "%d over %d region pairs" % (sum(kept), len(kept))
-        print("%-16s %5d beats %6d records  status %s  kept pairs %s" % (
+        saturated = sum(bool(sites) for sites in engine.saturation)
+        print("%-16s %5d beats %6d records  status %s  kept pairs %s  saturated in %d of %d" % (
             self.name, len(self.beats), len(engine.records),
-            " ".join("-" if s == (1 << 64) - 1 else str(s) for s in status), kept))
+            " ".join("-" if s == (1 << 64) - 1 else str(s) for s in status), kept, saturated,
+            len(engine.saturation)))
 
 
     # beats and records up to the end of the first pause_pairs region pairs, and STALL_COUNT there
@@ -412,11 +421,18 @@
 
 def lanes1():
     case = Case("lanes1", "One-lane build with region pairs of 32 home and 256 neighbor records, of 2 home and 260 "
-                "neighbor records, 4 past the one-lane capacity, and of 6 home and 6 neighbor records.", lanes=1)
+                "neighbor records, 4 past the one-lane capacity, of 4 probe records each whose forces saturate, and "
+                "of 6 home and 6 neighbor records.", lanes=1)
     crystal = Crystal(seed=9, probe_rate=0.02)
     case.beats = region_pair(*crystal.region([0.3, 0.2, 0.1], 32, 256, reach=5))
     case.beats += region_pair(*crystal.region([4 * SPACING + 0.3, 0.2, 0.1], 2, 260, reach=5))
+    home = [pack_record(CENTER + offset, CENTER, CENTER, PROBE) for offset in (0, 12000, 24000, 36000)]
+    neighbors = [pack_record(CENTER - offset, CENTER + 1000, CENTER, PROBE) for offset in (12000, 11000, 13000, 12500)]
+    case.beats += region_pair(home, neighbors)
     case.beats += region_pair(*crystal.region([8 * SPACING + 0.3, 0.2, 0.1], 6, 6, reach=2))
+    engine = case.evaluate()
+    assert engine.saturation[2] == model.FORCE_SITE | model.NEIGHBOR_SITE | model.HOME_SITE
+    assert not any(engine.saturation[:2] + engine.saturation[3:])
     return case
 
 
@@ -466,6 +482,139 @@
     return case
 
 
+# saturation
+
+# Every (1, 1) pair has a force over r of exactly 4096 and every other pair 0, so a component is 4096 times its
+# difference: 2^31 + 4096 at SATURATING, 2^31 at EXACT and 2^31 - 4096 at BELOW_SATURATING.
+SATURATION_CODE = 1
+SATURATING = (1 << 19) + 1
+EXACT = 1 << 19
+BELOW_SATURATING = (1 << 19) - 1
+SATURATION_HIGH = (1 << 20) - 5000
+SATURATION_LOW = 5000
+SATURATION_REST = 300000
+OVERRAN = 1 << 8
+
+
+def saturation_tables():
+    tables = model.Tables([[power(1.0, 0)] + [0] * 7 for _ in range(64)], None, values.fraction_table())
+    tables.species[SATURATION_CODE << 3 | SATURATION_CODE][0] = power(1.0, 12)
+    return tables
+
+
+def point(axis, value, second=None):
+    coordinates = [SATURATION_REST] * 3
+    coordinates[axis] = value
+    if second:
+        coordinates[second[0]] = second[1]
+    return pack_record(*coordinates, SATURATION_CODE)
+
+
+UNUSED = pack_record(0, 0, 0, SATURATION_CODE, valid=False)
+
+
+def lane_slots(lane, record, beats):
+    neighbors = [UNUSED] * (2 * beats)
+    neighbors[lane] = record
+    return neighbors
+
+
+def force_alone(lane, axis, sign, difference=SATURATING):
+    # a negative component at i = 0 would also clamp the neighbor sum, so it comes at i = 1 over a small positive one
+    if sign > 0:
+        home = [point(axis, SATURATION_HIGH), UNUSED]
+        neighbor = point(axis, SATURATION_HIGH - difference)
+    else:
+        neighbor = point(axis, SATURATION_HIGH - 1000)
+        home = [point(axis, SATURATION_HIGH), point(axis, SATURATION_HIGH - 1000 - difference)]
+    return home, lane_slots(lane, neighbor, 2)
+
+
+def neighbor_alone(lane, axis, sign, forwarded):
+    # one neighbor beat forwards the sum from the slot before, two read it back from the file
+    start = SATURATION_HIGH if sign > 0 else SATURATION_LOW
+    home = [point(axis, start)] * 2
+    neighbor = point(axis, start - sign * BELOW_SATURATING)
+    return home, lane_slots(lane, neighbor, 1 if forwarded else 2)
+
+
+def home_alone(axis, sign, unused_homes=1):
+    start = SATURATION_HIGH if sign > 0 else SATURATION_LOW
+    neighbor = point(axis, start - sign * BELOW_SATURATING)
+    return [point(axis, start)] + [UNUSED] * unused_homes, [neighbor, neighbor]
+
+
+def saturation():
+    case = Case("saturation", "Region pairs that clamp a force at one site each, in each lane and on each axis, both "
+                "lanes at once, a component of exactly -2^31, a home sum that leaves the range and returns, an "
+                "overrun, and a region pair that clamps on every slot.")
+    case.tables = saturation_tables()
+    case.regs = [(model.CTRL, 0), (model.STATUS, model.OVERRUN | model.SATURATED)]
+    case.regs += setup_writes(case.tables, cutoff=WIDEST_CUTOFF, table_base=EXTREME_BASE)
+    case.clear_after_pairs = True
+    force = model.FORCE_SITE
+    neighbor = model.NEIGHBOR_SITE
+    x, y, z = range(3)
+
+    # the first region pair has a single clamp, on its last kept slot in lane 0
+    pairs = [(force_alone(0, x, 1), force)]
+
+    # partial home sums beyond the range that end within it, and components of exponent 157 both ways
+    middle = BELOW_SATURATING
+    home = [point(x, middle), UNUSED]
+    neighbors = [point(x, 0), point(x, 0), point(x, 2 * middle), UNUSED]
+    pairs.append(((home, neighbors), 0))
+
+    for lane, axis, sign in ((1, x, -1), (0, y, -1), (1, y, 1), (0, z, 1), (1, z, -1)):
+        pairs.append((force_alone(lane, axis, sign), force << lane))
+    for lane, axis, sign, forwarded in ((0, x, 1, False), (1, x, -1, True), (0, y, -1, True), (1, y, 1, False),
+                                        (0, z, 1, False), (1, z, -1, True)):
+        pairs.append((neighbor_alone(lane, axis, sign, forwarded), neighbor << lane))
+    for axis, sign in ((x, 1), (y, -1), (z, 1)):
+        pairs.append((home_alone(axis, sign), model.HOME_SITE))
+
+    # both lanes in one slot, on different axes so that no sum clamps with them
+    high = SATURATION_HIGH
+    home = [point(x, high, (y, high)), UNUSED]
+    neighbors = [point(x, high - SATURATING, (y, high)), point(x, high, (y, high - SATURATING))]
+    pairs.append(((home, neighbors), force | force << 1))
+    home = [point(x, high, (y, high))] * 2
+    neighbors = [point(x, high - BELOW_SATURATING, (y, high)), point(x, high, (y, high - BELOW_SATURATING))]
+    pairs.append(((home, neighbors), neighbor | neighbor << 1))
+
+    pairs.append((force_alone(1, z, -1, EXACT), force << 1))
+    pairs.append((home_alone(x, 1, 2 * model.HOME_BEATS + 1), model.HOME_SITE | OVERRAN))
+    pairs.append((([point(x, high)] * 8, [point(x, high - SATURATING)] * 64), 0x1F))
+
+    words = []
+    for (home, neighbors), intended in pairs:
+        beats = region_pair(home, neighbors)
+        case.beats += beats
+        alone = Case(case.name, "")
+        alone.tables = case.tables
+        alone.regs = case.regs
+        alone.beats = beats
+        engine = alone.evaluate()
+        word = engine.saturation[0] | OVERRAN * engine.overrun
+        assert word == intended, (len(words), hex(word), hex(intended))
+        words.append(word)
+    case.pair_words = words
+
+    # the exact component and the steps just below the threshold
+    fields = set()
+    exact = 0
+    for (home, neighbors), _ in pairs:
+        for i, h in enumerate(home):
+            for j, n in enumerate(neighbors):
+                step = model.pair_trace(h, n, case.tables, WIDEST_CUTOFF, EXTREME_BASE, False, i, j)
+                if step["keep"]:
+                    components = [step[name] for name in ("fx_fp", "fy_fp", "fz_fp")]
+                    exact += components.count(0xCF000000)
+                    fields |= {word >> 23 & 0xFF for word in components}
+    assert exact == 1 and {model.SATURATED_FIELD - 1, model.SATURATED_FIELD} <= fields
+    return case
+
+
 # extremes
 
 LARGEST = (1 << 20) - 1
@@ -857,7 +1006,7 @@
 
 
 BUILDERS = (workload, tables_case, backpressure, short_sets, self_region, drops, framing, core_reset, lanes1,
-            extremes, stall_saturation, last_reset)
+            extremes, stall_saturation, last_reset, saturation)
 
 
 def main():
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -389,7 +389,8 @@
 
 def test_register_window():
     engine = configured()
-    assert engine.apb_read(model.ID) == 0x50FE0002
+    assert engine.apb_read(model.ID) == 0x50FE0102
+    assert configured(lanes=1).apb_read(model.ID) == 0x50FE0101
     assert not engine.apb_write(model.WIN_CMD, 1)
     engine.apb_write(model.CTRL, 0)
     engine.apb_write(model.WIN_SEL, model.FRACTION << 6 | 37)
@@ -400,6 +401,66 @@
     assert engine.apb_read(model.CUTOFF_LO) | engine.apb_read(model.CUTOFF_HI) << 32 == values.CUTOFF_SQUARE
 
 
+# SATURATED: the sites of each region pair, and the sticky bit
+
+def saturation_engine(lanes=2):
+    engine = model.Engine(lanes)
+    tables = gen_cases.saturation_tables()
+    for address, data in gen_cases.setup_writes(tables, cutoff=gen_cases.WIDEST_CUTOFF,
+                                                table_base=gen_cases.EXTREME_BASE):
+        assert engine.apb_write(address, data)
+    return engine, tables
+
+
+def test_saturation_threshold():
+    _, tables = saturation_engine()
+    for difference, field, saturated, converted in ((gen_cases.BELOW_SATURATING, 157, False, (1 << 31) - 4096),
+                                                    (gen_cases.EXACT, 158, True, (1 << 31) - 1),
+                                                    (-gen_cases.EXACT, 158, True, -(1 << 31)),
+                                                    (gen_cases.SATURATING, 158, True, (1 << 31) - 1)):
+        start = gen_cases.SATURATION_HIGH if difference > 0 else gen_cases.SATURATION_LOW
+        home = gen_cases.point(0, start)
+        neighbor = gen_cases.point(0, start - difference)
+        step = model.pair_trace(home, neighbor, tables, gen_cases.WIDEST_CUTOFF, gen_cases.EXTREME_BASE)
+        assert step["fx_fp"] >> 23 & 0xFF == field and step["saturated"] == saturated
+        assert step["fx"] == converted
+    home = gen_cases.point(0, gen_cases.SATURATION_HIGH)
+    neighbor = gen_cases.point(0, gen_cases.SATURATION_HIGH - gen_cases.SATURATING)
+    dropped = model.pair_trace(home, neighbor, tables, 1 << 20, gen_cases.EXTREME_BASE)
+    assert not dropped["keep"] and not dropped["saturated"]
+
+
+def test_saturation_sites():
+    for lanes in (2, 1):
+        for lane in range(2):
+            engine, _ = saturation_engine(lanes)
+            stream(engine, gen_cases.region_pair(*gen_cases.force_alone(lane, 2, -1)))
+            assert engine.saturation == [model.FORCE_SITE << lane % lanes]
+            stream(engine, gen_cases.region_pair(*gen_cases.neighbor_alone(lane, 1, 1, True)))
+            assert engine.saturation[1] == model.NEIGHBOR_SITE << lane % lanes
+        stream(engine, gen_cases.region_pair(*gen_cases.home_alone(0, -1)))
+        assert engine.saturation[2] == model.HOME_SITE
+
+
+def test_saturated_bit():
+    engine, _ = saturation_engine()
+    quiet = gen_cases.force_alone(0, 0, 1, gen_cases.BELOW_SATURATING)
+    stream(engine, gen_cases.region_pair(*quiet))
+    assert engine.saturation == [0] and engine.apb_read(model.STATUS) == 0
+    stream(engine, gen_cases.region_pair(*gen_cases.home_alone(1, 1, 2 * model.HOME_BEATS + 1)))
+    assert engine.apb_read(model.STATUS) == model.SATURATED | model.OVERRUN
+    assert engine.status_words()[4:] == [1, 1]
+    engine.apb_write(model.STATUS, ~model.SATURATED)
+    assert engine.apb_read(model.STATUS) == model.SATURATED
+    stream(engine, gen_cases.region_pair(*quiet))
+    assert engine.apb_read(model.STATUS) == model.SATURATED
+    engine.apb_write(model.STATUS, model.SATURATED)
+    assert engine.apb_read(model.STATUS) == 0
+    stream(engine, gen_cases.region_pair(*gen_cases.force_alone(1, 0, 1)))
+    engine.core_reset()
+    assert engine.apb_read(model.STATUS) == 0 and engine.status_words()[5] == 0
+
+
 # generated cases are current and reproducible
 
 def test_cases_are_current():
