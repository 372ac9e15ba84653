diff --git a/model/ddb_model.py b/model/ddb_model.py
index dea302d..a7151d9 100644
--- a/model/ddb_model.py
+++ b/model/ddb_model.py
@@ -326,14 +326,28 @@ def saturate(value: int) -> int:
     return min(max(value, SUM_MIN), SUM_MAX)
 
 
-def accumulate(terms) -> int:
+def accumulate_steps(terms) -> list[tuple[int, int]]:
+    steps = []
     total = saturate(terms[0])
     for term in terms[1:]:
-        total = saturate(total + term)
-    return total
+        exact = total + term
+        total = saturate(exact)
+        steps.append((exact, total))
+    return steps
 
 
-def pixel_sums(images, config: FrameConfig, beat: ReferenceBeat, row: int, column: int) -> tuple[int, int]:
+def accumulate(terms) -> int:
+    steps = accumulate_steps(terms)
+    return steps[-1][1] if steps else saturate(terms[0])
+
+
+# Only the adding steps count: the first phase loads a product, which always fits.
+def accumulate_clamped(terms) -> bool:
+    return any(exact != total for exact, total in accumulate_steps(terms))
+
+
+def pixel_products(images, config: FrameConfig, beat: ReferenceBeat, row: int,
+                   column: int) -> tuple[list[int], list[int]]:
     first = []
     second = []
     for index in range(SLICES):
@@ -349,9 +363,19 @@ def pixel_sums(images, config: FrameConfig, beat: ReferenceBeat, row: int, colum
         p, q = products(beat.a[index], beat.b[index], difference)
         first.append(p)
         second.append(q)
+    return first, second
+
+
+def pixel_sums(images, config: FrameConfig, beat: ReferenceBeat, row: int, column: int) -> tuple[int, int]:
+    first, second = pixel_products(images, config, beat, row, column)
     return accumulate(first), accumulate(second)
 
 
+def pixel_saturated(images, config: FrameConfig, beat: ReferenceBeat, row: int, column: int) -> bool:
+    first, second = pixel_products(images, config, beat, row, column)
+    return accumulate_clamped(first) or accumulate_clamped(second)
+
+
 # ============================================================================
 # Solve and threshold
 # ============================================================================
@@ -406,6 +430,7 @@ class Record(NamedTuple):
     n1: Number
     n2: Number
     amp: Number
+    saturated: bool = False
 
 
 def pack_record(record: Record) -> int:
@@ -413,6 +438,7 @@ def pack_record(record: Record) -> int:
     word |= (record.row & 0xFFF) << 8
     word |= int(record.singular) << 20
     word |= (record.parity & 1) << 21
+    word |= int(record.saturated) << 22
     word |= pack_number(record.det) << 32
     word |= pack_number(record.n1) << 56
     word |= pack_number(record.n2) << 80
@@ -430,6 +456,7 @@ def unpack_record(word: int) -> Record:
         unpack_number((word >> 56) & 0xFFFFFF),
         unpack_number((word >> 80) & 0xFFFFFF),
         unpack_number((word >> 104) & 0xFFFFFF),
+        bool((word >> 22) & 1),
     )
 
 
@@ -455,6 +482,7 @@ class PixelResult:
     column: int
     sum1: int
     sum2: int
+    saturated: bool
     solve: SolveResult
     record: int | None
 
@@ -472,15 +500,18 @@ def channel_pixels(frames, reference_beats):
                 word = reference_beats[position]
                 position += 1
                 beat = word if isinstance(word, ReferenceBeat) else unpack_reference(word)
-                sum1, sum2 = pixel_sums(frame.images, config, beat, row, column)
+                first, second = pixel_products(frame.images, config, beat, row, column)
+                sum1 = accumulate(first)
+                sum2 = accumulate(second)
+                saturated = accumulate_clamped(first) or accumulate_clamped(second)
                 result = solve(sum1, sum2, beat.g11, beat.g12, beat.g22, config.threshold)
 
                 record = None
                 if result.flagged:
                     fields = Record(column, row, result.singular, frame_index % 2,
-                                    result.det, result.n1, result.n2, result.amp)
+                                    result.det, result.n1, result.n2, result.amp, saturated)
                     record = pack_record(fields)
-                yield PixelResult(frame_index, row, column, sum1, sum2, result, record)
+                yield PixelResult(frame_index, row, column, sum1, sum2, saturated, result, record)
 
     if position != len(reference_beats):
         raise ValueError(f"{len(reference_beats) - position} reference beats left over")
diff --git a/model/gen_cases.py b/model/gen_cases.py
index f16b605..41cef8e 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -500,6 +500,137 @@ def raw_pixels() -> list[dict]:
     return pixels
 
 
+# In the v = 0 zone the residual is -r, so with r = 65535 a sensitivity of
+# -32768 gives the largest product (2147450880) and 32767 the most negative
+# one (-2147385345). Two of either leave the signed 32-bit range.
+UP = -32768
+DOWN = 32767
+FULL = (65535,) * 4
+
+SUM_TRACES = {
+    "up_step1": (UP, UP, 0, 0),
+    "up_step2": (UP, 0, UP, 0),
+    "up_step3": (UP, 0, 0, UP),
+    "down_step1": (DOWN, DOWN, 0, 0),
+    "down_step2": (DOWN, 0, DOWN, 0),
+    "down_step3": (DOWN, 0, 0, DOWN),
+    "up_return": (UP, UP, DOWN, 0),
+    "down_return": (DOWN, DOWN, UP, 0),
+    "up_late_return": (UP, 0, UP, DOWN),
+    "down_late_return": (DOWN, 0, DOWN, UP),
+    "up_near": (UP, 0, 0, 0),
+    "down_near": (DOWN, 0, 0, 0),
+    "small": (3, -5, 7, -11),
+}
+
+# Sums that reach a limit exactly, without and then with a clamp at step 3
+LIMIT_PIXELS = [
+    dict(a=(UP, -32767, 0, 0), r=(65535, 1, 0, 0)),
+    dict(a=(UP, -32767, 0, -1), r=(65535, 1, 0, 1)),
+    dict(a=(DOWN, 2, 0, 0), r=(65534, 65535, 0, 0)),
+    dict(a=(DOWN, 2, 0, 1), r=(65534, 65535, 0, 1)),
+]
+
+
+def saturation_kinds() -> list[dict]:
+    pairs = [
+        ("up_step1", "small"), ("small", "down_step1"), ("up_step2", "down_step3"),
+        ("up_near", "down_near"), ("down_step2", "small"), ("small", "up_step2"),
+        ("up_return", "small"), ("small", "down_late_return"), ("down_step3", "up_step1"),
+        ("small", "small"), ("up_late_return", "down_return"), ("down_return", "small"),
+        ("small", "up_return"), ("up_step3", "small"), ("down_near", "up_near"),
+        ("small", "down_step2"), ("down_late_return", "up_step3"), ("small", "up_late_return"),
+    ]
+    kinds = [dict(a=SUM_TRACES[first], b=SUM_TRACES[second], r=FULL) for first, second in pairs]
+
+    # the limit pixels once on each sum, the other sum small
+    small = SUM_TRACES["small"]
+    for pixel in LIMIT_PIXELS:
+        kinds.append(dict(a=pixel["a"], b=small, r=pixel["r"]))
+        kinds.append(dict(a=small, b=pixel["a"], r=pixel["r"]))
+    return kinds
+
+
+def saturation_pixels(kinds) -> list[dict]:
+    # Lane l takes the kinds from l on, so the lanes of one group differ
+    pixels = []
+    for lane in range(model.LANES):
+        for kind in kinds[lane:] + kinds[:lane]:
+            pixels.append(dict(zone=0, lane=lane, gram=(1, 0, 1), **kind))
+    return pixels
+
+
+def clamp_steps(terms) -> list[str]:
+    events = []
+    steps = model.accumulate_steps(terms)
+    for step, (term, (exact, total)) in enumerate(zip(terms[1:], steps), 1):
+        if exact > total:
+            events.append(f"up_step{step}")
+        elif exact < total:
+            events.append(f"down_step{step}")
+        elif term and total in (model.SUM_MAX, model.SUM_MIN):
+            events.append("exact_limit_up" if total > 0 else "exact_limit_down")
+    clamped = any(exact != total for exact, total in steps)
+    if clamped and steps[-1][1] not in (model.SUM_MAX, model.SUM_MIN):
+        events.append("returned")
+    return events
+
+
+def report_saturation_coverage(frames, beats) -> None:
+    clamp_names = [f"{limit}_step{step}" for limit in ("up", "down") for step in (1, 2, 3)]
+    wanted = {f"{name} {event}" for name in ("S1", "S2")
+              for event in clamp_names + ["exact_limit_up", "exact_limit_down", "returned"]}
+    wanted |= {f"lane {lane} {kind}" for lane in range(model.LANES)
+               for kind in ("S1 alone", "S2 alone", "both", "neither near a limit")}
+    wanted |= {f"frame {frame} saturated" for frame in range(len(frames))}
+    wanted |= {f"lanes {first} {second} differ" for first in range(model.LANES)
+               for second in range(first + 1, model.LANES)}
+
+    seen = set()
+    group_flags = {}
+    position = 0
+    for frame_index, frame in enumerate(frames):
+        config = frame.config()
+        for row in range(config.frame_length):
+            for column in range(model.COLUMNS):
+                beat = beats[position]
+                position += 1
+                first, second = model.pixel_products(frame.images, config, beat, row, column)
+                clamped = (model.accumulate_clamped(first), model.accumulate_clamped(second))
+                result = model.solve(model.accumulate(first), model.accumulate(second),
+                                     beat.g11, beat.g12, beat.g22, config.threshold)
+                if not result.flagged:
+                    continue
+
+                lane = column % model.LANES
+                for name, terms in (("S1", first), ("S2", second)):
+                    seen.update(f"{name} {event}" for event in clamp_steps(terms))
+                if clamped == (True, False):
+                    seen.add(f"lane {lane} S1 alone")
+                elif clamped == (False, True):
+                    seen.add(f"lane {lane} S2 alone")
+                elif clamped == (True, True):
+                    seen.add(f"lane {lane} both")
+                else:
+                    partials = [exact for terms in (first, second) for exact, _ in model.accumulate_steps(terms)]
+                    if max(abs(value) for value in partials) > model.SUM_MAX - (1 << 17):
+                        seen.add(f"lane {lane} neither near a limit")
+                if any(clamped):
+                    seen.add(f"frame {frame_index} saturated")
+                group_flags.setdefault((frame_index, row, column // model.LANES), {})[lane] = any(clamped)
+
+    for flags in group_flags.values():
+        for first in flags:
+            for second in flags:
+                if first < second and flags[first] != flags[second]:
+                    seen.add(f"lanes {first} {second} differ")
+
+    missing = sorted(wanted - seen)
+    if missing:
+        raise RuntimeError(f"formats case misses saturation events {missing}")
+    print(f"formats: recorded pixels cover every saturation event ({len(wanted)} of {len(wanted)})")
+
+
 def sums_solution(target: int, residuals) -> list[int]:
     base = residuals[0] + residuals[1]
     quotient, remainder = divmod(target, base)
@@ -601,9 +732,10 @@ def build_formats() -> Case:
         directed_extremes(),
         directed_cancellation(),
     ]
+    kinds = saturation_kinds()
     plans = [
-        [pixel for group in directed for pixel in group] + raw_pixels(),
-        equality_pixels(rng, large) + directed_extremes() + raw_pixels()[:6],
+        [pixel for group in directed for pixel in group] + raw_pixels() + saturation_pixels(kinds),
+        equality_pixels(rng, large) + directed_extremes() + raw_pixels()[:6] + saturation_pixels(kinds[:6]),
     ]
 
     beats = []
@@ -619,9 +751,15 @@ def build_formats() -> Case:
                     places[key].append(position)
 
         assigned = {}
+        drawn = set()
         for pixel in plan:
             key = pixel.get("zone", "sums")
-            position = places[key].pop(0)
+            if "lane" in pixel:
+                position = next(place for place in places[key] if place[1] % model.LANES == pixel["lane"])
+                places[key].remove(position)
+                drawn.add(position)
+            else:
+                position = places[key].pop(0)
             found = values[position]
             beat = beat_for_sums(pixel, found) if key == "sums" else beat_for_raw(pixel)
             assigned[position] = beat
@@ -629,12 +767,21 @@ def build_formats() -> Case:
                 sums = model.pixel_sums(frame.images, frame.config(), beat, *position)
                 if sums != (pixel["S1"], pixel["S2"]):
                     raise RuntimeError(f"sums {sums} missed {pixel}")
+            if "lane" in pixel:
+                sums = model.pixel_sums(frame.images, frame.config(), beat, *position)
+                if not model.solve(*sums, beat.g11, beat.g12, beat.g22, frame.config().threshold).flagged:
+                    raise RuntimeError(f"saturation pixel {pixel} leaves no record")
 
+        # A saturation pixel still draws the random pixel of its place, so the
+        # other pixels of the case stay as they were before the flag.
         for y in range(rows):
             for x in range(model.COLUMNS):
+                if (y, x) in drawn:
+                    random_pixel(rng, values[(y, x)])
                 beats.append(assigned.get((y, x)) or random_pixel(rng, values[(y, x)]))
 
     report_format_coverage(frames, beats)
+    report_saturation_coverage(frames, beats)
     return Case("formats", frames, beats)
 
 
diff --git a/model/test_model.py b/model/test_model.py
index b2e34bd..63ad91d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -210,6 +210,109 @@ def test_sums_at_ports_reach_saturation():
     assert model.pixel_sums(images, config, beat, 2, 100) == (TOP, BOTTOM)
 
 
+# ============================================================================
+# Saturation flag
+# ============================================================================
+
+# Largest and most negative products, a = -32768 and 32767 times d = -65535
+PRODUCT_UP = 2147450880
+PRODUCT_DOWN = -2147385345
+
+
+def test_flag_at_each_adding_step():
+    for product in (PRODUCT_UP, PRODUCT_DOWN):
+        assert not model.accumulate_clamped([product, 0, 0, 0])
+        assert model.accumulate_clamped([product, product, 0, 0])
+        assert model.accumulate_clamped([product, 0, product, 0])
+        assert model.accumulate_clamped([product, 0, 0, product])
+    assert model.accumulate([PRODUCT_UP, 0, 0, PRODUCT_UP]) == TOP
+    assert model.accumulate([PRODUCT_DOWN, 0, PRODUCT_DOWN, 0]) == BOTTOM
+
+
+def test_flag_at_exact_limits():
+    assert not model.accumulate_clamped([PRODUCT_UP, TOP - PRODUCT_UP, 0, 0])
+    assert model.accumulate_clamped([PRODUCT_UP, TOP - PRODUCT_UP, 0, 1])
+    assert not model.accumulate_clamped([PRODUCT_DOWN, BOTTOM - PRODUCT_DOWN, 0, 0])
+    assert model.accumulate_clamped([PRODUCT_DOWN, BOTTOM - PRODUCT_DOWN, 0, -1])
+    assert not model.accumulate_clamped([PRODUCT_UP, TOP - PRODUCT_UP, -1, 1])
+
+
+def test_flag_kept_after_return():
+    assert model.accumulate([PRODUCT_UP, PRODUCT_UP, PRODUCT_DOWN, 0]) == TOP + PRODUCT_DOWN
+    assert model.accumulate_clamped([PRODUCT_UP, PRODUCT_UP, PRODUCT_DOWN, 0])
+    assert model.accumulate([PRODUCT_DOWN, 0, PRODUCT_DOWN, PRODUCT_UP]) == BOTTOM + PRODUCT_UP
+    assert model.accumulate_clamped([PRODUCT_DOWN, 0, PRODUCT_DOWN, PRODUCT_UP])
+
+
+# Until the first clamp the saturated sum equals the exact one, so a clamp
+# happens exactly when some exact running sum leaves the range.
+def test_flag_against_exact_running_sums():
+    rng = random.Random(17)
+    clamped = 0
+    for _ in range(20000):
+        terms = [rng.choice((rng.randint(PRODUCT_DOWN, PRODUCT_UP), rng.choice((PRODUCT_UP, PRODUCT_DOWN, 0))))
+                 for _ in range(model.SLICES)]
+        running = [sum(terms[:count]) for count in range(2, model.SLICES + 1)]
+        expected = any(not BOTTOM <= value <= TOP for value in running)
+        assert model.accumulate_clamped(terms) == expected
+        if not expected:
+            assert model.accumulate(terms) == sum(terms)
+        clamped += expected
+    assert 2000 < clamped < 18000
+
+
+def test_flag_from_pixel():
+    rows = 5
+    images = [[[0] * model.COLUMNS for _ in range(rows)] for _ in range(model.SLICES)]
+    config = model.frame_config((0, 0, 0, 0), 0, rows)
+    cases = [
+        ((-32768, -32768, 0, 0), (1, 1, 1, 1), True),
+        ((1, 1, 1, 1), (32767, 0, 0, 32767), True),
+        ((-32768, 0, 0, 0), (32767, 0, 0, 0), False),
+        ((-32768, -32768, 32767, 0), (0, 0, 0, 0), True),
+    ]
+    for a, b, saturated in cases:
+        beat = model.ReferenceBeat(a, b, (65535,) * 4, 1, 0, 1)
+        assert model.pixel_saturated(images, config, beat, 2, 100) == saturated
+
+
+def test_channel_record_carries_flag():
+    rows = 5
+    images = [[[0] * model.COLUMNS for _ in range(rows)] for _ in range(model.SLICES)]
+    frames = [model.Frame(images, (0, 0, 0, 0), model.encode_threshold(0, -128), rows)]
+    quiet = model.ReferenceBeat((1, 2, 3, 4), (4, 3, 2, 1), (65535,) * 4, 1, 0, 1)
+    beats = [quiet] * (rows * model.COLUMNS)
+    beats[5] = model.ReferenceBeat((-32768, -32768, 0, 0), (1, 1, 1, 1), (65535,) * 4, 1, 0, 1)
+    beats[6] = model.ReferenceBeat((1, 1, 1, 1), (32767, 0, 32767, 0), (65535,) * 4, 1, 0, 1)
+    records = model.run_channel(frames, beats)
+    assert len(records) == rows * model.COLUMNS
+    assert [index for index, word in enumerate(records) if word >> 22 & 1] == [5, 6]
+    assert all(word >> 23 & 0x1FF == 0 for word in records)
+    assert model.unpack_record(records[5]).saturated
+    assert not model.unpack_record(records[7]).saturated
+
+
+def test_formats_case_covers_the_flag(monkeypatch):
+    gen_cases.build_formats()
+
+    # without its directed pixels the case misses exact limits and lanes
+    monkeypatch.setattr(gen_cases, "saturation_pixels", lambda kinds: [])
+    with pytest.raises(RuntimeError, match="saturation events .*exact_limit"):
+        gen_cases.build_formats()
+
+
+def test_cases_flag_only_where_products_clamp():
+    for folder in sorted((HERE.parent / "tests" / "cases").iterdir()):
+        lines = (folder / "records.hex").read_text().splitlines()
+        words = [int(line, 16) for line in lines if not line.startswith("//")]
+        assert all(word >> 23 & 0x1FF == 0 for word in words), folder.name
+        flagged = sum(word >> 22 & 1 for word in words)
+        if folder.name == "formats":
+            assert flagged > 100
+        else:
+            assert flagged == 0, folder.name
+
+
 # ============================================================================
 # Gram scaling
 # ============================================================================
@@ -443,6 +546,9 @@ def test_record_packing():
     assert word == 0x3B2000_19DFFF_FA4000_FB8000_00000000 | (1 << 21) | (1 << 20) | (4095 << 8) | 255
     assert (word >> 22) & 0x3FF == 0
     assert model.unpack_record(word) == record
+    flagged = record._replace(saturated=True)
+    assert model.pack_record(flagged) == word | (1 << 22)
+    assert model.unpack_record(word | (1 << 22)) == flagged
 
 
 def test_channel_singular_frame():
