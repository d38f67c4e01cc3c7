--- a/model/saluda_model.py
+++ b/model/saluda_model.py
@@ -1,7 +1,8 @@
 """Bit-exact reference model of a Saluda-CFAR lane, one map at a time.
 
-It follows "Saluda-CFAR interface", sections Maps, Detection and Records, and
-for the release of both resets, sections Configuration transfer and Resets.
+It follows "Saluda-CFAR interface", sections Maps, Detection, Threshold floor
+and Records, and for the release of both resets, sections Configuration
+transfer and Resets.
 """
 
 import math
@@ -33,6 +34,7 @@
     range_lo: int = 0
     range_hi: int = BINS - 1
     doppler_mask: int = ALL_ROWS
+    floor: int = 0
 
     def __post_init__(self):
         limits = {
@@ -43,6 +45,7 @@
             "range_lo": (0, BINS - 1),
             "range_hi": (0, BINS - 1),
             "doppler_mask": (0, ALL_ROWS),
+            "floor": (0, 0xFFFF),
         }
         for name, (low, high) in limits.items():
             value = getattr(self, name)
@@ -116,7 +119,7 @@
 
 
 def detections(power, config, last=LAST_CELL):
-    """Rows, bins, powers and thresholds of the detections, in record order."""
+    """Rows, bins, powers and reported thresholds of the detections, in record order."""
     threshold = thresholds(power, config)
 
     columns = np.arange(BINS)
@@ -124,12 +127,14 @@
     rows_on = np.array([(config.doppler_mask >> d) & 1 for d in range(ROWS)], dtype=bool)
 
     hit = power.astype(np.int64) > threshold
+    hit &= power > config.floor
     hit &= in_range[np.newaxis, :]
     hit &= rows_on[:, np.newaxis]
     hit &= judged_cells(last)
 
     rows, bins = np.nonzero(hit)
-    return rows, bins, power[rows, bins].astype(np.int64), threshold[rows, bins]
+    reported = np.maximum(threshold[rows, bins], config.floor)
+    return rows, bins, power[rows, bins].astype(np.int64), reported
 
 
 def map_records(lane, beam, config, cells, last):
@@ -165,8 +170,9 @@
 CTRL_CORE_RESET = 0x4
 CTRL_CORE_VALID = 0x8
 
-REGISTER_FIELDS = {0x008: "k", 0x00C: "alpha", 0x010: "beta", 0x014: "scale", 0x018: "range_lo", 0x01C: "range_hi"}
-FIELD_BITS = {"k": 5, "alpha": 8, "beta": 8, "scale": 12, "range_lo": 10, "range_hi": 10}
+REGISTER_FIELDS = {0x008: "k", 0x00C: "alpha", 0x010: "beta", 0x014: "scale", 0x018: "range_lo", 0x01C: "range_hi",
+                   0x044: "floor"}
+FIELD_BITS = {"k": 5, "alpha": 8, "beta": 8, "scale": 12, "range_lo": 10, "range_hi": 10, "floor": 16}
 
 
 @dataclass(frozen=True)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,7 +2,7 @@
 import argparse
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 import numpy as np
@@ -23,24 +23,24 @@
     config: Config
     seed: int
     noise_mask: int
-    floor: int
+    base: int
     last: int = LAST_CELL
     targets: dict = field(default_factory=dict)
 
 
-def xorshift_cells(seed, noise_mask, floor, count):
+def xorshift_cells(seed, noise_mask, base, count):
     state = seed
     cells = [0] * count
     for i in range(count):
         state ^= (state << 13) & 0xFFFFFFFF
         state ^= state >> 17
         state ^= (state << 5) & 0xFFFFFFFF
-        cells[i] = (floor + (state & noise_mask)) & 0xFFFF
+        cells[i] = (base + (state & noise_mask)) & 0xFFFF
     return np.array(cells, dtype=np.int64)
 
 
 def block_cells(block):
-    cells = xorshift_cells(block.seed, block.noise_mask, block.floor, block.last + 1)
+    cells = xorshift_cells(block.seed, block.noise_mask, block.base, block.last + 1)
     for (d, r), value in block.targets.items():
         index = d * BINS + r
         if index <= block.last:
@@ -48,12 +48,14 @@
     return cells
 
 
+# The K word carries FLOOR in bits 47:32, so a case without a floor reads the
+# same as before.
 def block_words(block, records):
     config = block.config
     words = [
         block.lane,
         block.beam,
-        config.k,
+        config.k | config.floor << 32,
         config.alpha,
         config.beta,
         config.scale,
@@ -62,7 +64,7 @@
         *config.doppler_words(),
         block.seed,
         block.noise_mask,
-        block.floor,
+        block.base,
         block.last,
         len(block.targets),
     ]
@@ -311,6 +313,114 @@
     return short_maps(random.Random(20), configs, (15000, 15000, 15000), 900, 0xB5C0FBCF)
 
 
+# threshold floor: a floor among the target powers, the highest floor, then
+# the floor through APB and core resets on sparse maps over a zero background
+FLOOR_MID = 2400
+FLOOR_LAST = 12 * BINS - 1
+SPARSE_LAST = 6 * BINS - 1
+
+
+def sparse_targets(rng, value_low, value_high):
+    targets = {}
+    for _ in range(3):
+        d, r = rng.randint(0, 3), rng.randint(20, BINS - 60)
+        targets.update({(d + i, r + j): rng.randint(value_low, value_high) for i in range(3) for j in range(24)})
+    targets.update(scatter(rng, 12, 2000, 9000, rows=(0, 4)))
+    return targets
+
+
+def case_floor():
+    rng = random.Random(22)
+    common = Config(k=14, alpha=64, beta=96, scale=222)
+    sparse = Config(k=12, alpha=80, beta=80, scale=300)
+    later = Config(k=10, alpha=96, beta=64, scale=240)
+    configs = (
+        replace(common, floor=FLOOR_MID),
+        replace(common, floor=0xFFFF),
+        replace(sparse, floor=1100),
+        replace(sparse, floor=1100),
+        Config(floor=1150),
+        replace(later, floor=1200),
+        replace(later, floor=1200),
+        later,
+    )
+
+    phases = []
+    for phase, config in enumerate(configs):
+        blocks = []
+        for lane in range(LANES):
+            seed = 0x6C8E9CF5 + 0x100 * phase + lane
+            beam = 940 + 10 * phase + lane
+            if phase == 0:
+                # isolated targets on both sides of the floor, the floor itself,
+                # and strong targets beside a bright block that lifts T above it
+                targets = scatter(rng, 60, 1300, 4000, rows=(1, 9), bins=(9, BINS - 10))
+                for row in (2, 5, 8):
+                    column = rng.randint(20, BINS - 40)
+                    targets[(row, column)] = FLOOR_MID
+                    targets[(row, column + 16)] = FLOOR_MID + 1
+                for row in (3, 7):
+                    column = rng.randint(20, BINS - 40)
+                    targets.update(equal_cluster(5000, row - 1, column + 3, 3, 12))
+                    targets[(row, column)] = 9000
+                blocks.append(MapBlock(lane, beam, config, seed, 0xFF, 1000, FLOOR_LAST, targets))
+            elif phase == 1:
+                targets = scatter(rng, 30, 1300, 40000, rows=(1, 9), bins=(9, BINS - 10))
+                targets.update(scatter(rng, 6, 0x8000, 0xFFFE, rows=(1, 9), bins=(9, BINS - 10)))
+                targets.update(scatter(rng, 6, 0xFFFF, 0xFFFF, rows=(1, 9), bins=(9, BINS - 10)))
+                blocks.append(MapBlock(lane, beam, config, seed, 0xFF, 1000, FLOOR_LAST, targets))
+            else:
+                targets = sparse_targets(rng, 900, 1300)
+                blocks.append(MapBlock(lane, beam, config, seed, 0, 0, SPARSE_LAST, targets))
+        phases.append(blocks)
+    return phases
+
+
+def check_floor(name, phases):
+    def reported(block, config):
+        return {(word >> 33) & 0x3FFFF: word for word in records_under(block, config)}
+
+    def differs(phase, config, what):
+        changed = any(records_under(block, block.config) != records_under(block, config) for block in phases[phase])
+        require(changed, f"{name}: phase {phase} reports the same {what}")
+
+    removed = kept_at_floor = kept_above = 0
+    for block in phases[0]:
+        with_floor = reported(block, block.config)
+        without = reported(block, replace(block.config, floor=0))
+        require(with_floor.keys() <= without.keys(), f"{name}: the floor adds a detection")
+        for cell, word in without.items():
+            power = (word >> 16) & 0xFFFF
+            require((cell in with_floor) == (power > FLOOR_MID), f"{name}: floor decision at cell {cell:#x}")
+            removed += cell not in with_floor
+        for word in with_floor.values():
+            threshold = word & 0xFFFF
+            kept_at_floor += threshold == FLOOR_MID
+            kept_above += threshold > FLOOR_MID
+        require(any((word >> 16) & 0xFFFF == FLOOR_MID for word in without.values()),
+                f"{name}: no detection at the floor's own power to remove")
+    require(removed >= 20 and kept_at_floor >= 20 and kept_above >= 2,
+            f"{name}: phase 0 removes {removed}, keeps {kept_at_floor} at the floor and {kept_above} above it")
+
+    for block in phases[1]:
+        without = records_under(block, replace(block.config, floor=0))
+        powers = [(word >> 16) & 0xFFFF for word in without]
+        require(records_under(block, block.config) == [], f"{name}: a detection under the highest floor")
+        require(0xFFFF in powers and any(0x8000 <= power < 0xFFFF for power in powers),
+                f"{name}: phase 1 has no detection at or above 0x8000 without its floor")
+
+    differs(1, phases[0][0].config, "under the previous floor")
+    differs(2, phases[1][0].config, "under the previous configuration")
+    for phase in (2, 3, 4, 5, 6):
+        differs(phase, replace(phases[phase][0].config, floor=0), "without its floor")
+    require(phases[3][0].config == phases[2][0].config, f"{name}: phase 3 must keep phase 2's configuration")
+    differs(3, Config(), "under the defaults")
+    differs(4, phases[3][0].config, "under the previous configuration")
+    differs(5, phases[4][0].config, "under the previous configuration")
+    require(phases[6][0].config == phases[5][0].config, f"{name}: phase 6 must keep phase 5's configuration")
+    differs(7, phases[6][0].config, "under the previous floor")
+
+
 # both resets released with a configuration write held open: address, data,
 # and the rise of rst_n and of presetn in ns after a pclk edge. The bench's clk
 # rises 0.2 ns after every whole ns from that edge. The last two straddle the pclk
@@ -373,6 +483,7 @@
     "reset_core": case_reset_core,
     "reset_apb": case_reset_apb,
     "apply": case_apply,
+    "floor": case_floor,
 }
 
 # the last phases of a case that follow a release of both resets, and their file
@@ -410,7 +521,9 @@
     if name in RELEASE_CASES:
         applied = phases[:-len(RELEASES)]
         check_release_phases(name, phases[-len(RELEASES):])
-    if len(applied) > 1:
+    if name == "floor":
+        check_floor(name, phases)
+    elif len(applied) > 1:
         check_applies(name, applied)
 
     words = [sum(len(phase) for phase in phases)]
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -96,10 +96,11 @@
             faults.append(f"({d}, {r}) threshold {threshold[d, r]}, expected {expected}")
             continue
         power = sent[d * BINS + r]
-        hit = (power > expected
+        above = power > expected and power > config.floor
+        hit = (above
                and config.range_lo <= r <= config.range_hi
                and (config.doppler_mask >> d) & 1)
-        record = brute_record(lane, beam, d, r, power, expected) if power > expected else None
+        record = brute_record(lane, beam, d, r, power, max(expected, config.floor)) if above else None
         if hit and record not in detected:
             faults.append(f"({d}, {r}) detection missing")
         if not hit and record in detected:
@@ -151,6 +152,11 @@
         config = random_config(rng, noise, k=rng.randint(10, 18))
         maps.append(("framing", 0, 9, config, noise[:last + 1], last))
 
+    # threshold floor: above the noise, on a tie value, and at its maximum
+    maps.append(("wide, floor", 1, 2, random_config(rng, wide, floor=40000), wide, LAST))
+    maps.append(("ties, floor on a tie", 2, 3, random_config(rng, ties, k=14, floor=502), ties, LAST))
+    maps.append(("framing, floor 0xFFFF", 0, 4, random_config(rng, noise, floor=0xFFFF), noise[:5001], 5000))
+
     results = [check_map(*entry, rng) for entry in maps]
     failed = results.count(False)
     print(f"model check: {len(results) - failed} of {len(results)} maps agree")
