--- a/model/che_model.py
+++ b/model/che_model.py
@@ -295,16 +295,36 @@
 
 # WIENER FILTER AND PACKET
 
-def filter_taps(g_i, g_q, weights, hist, tap_shift):
+def filter_totals(g_i, g_q, weights, hist):
+    """T(d) of both parts, before scaling."""
     g_i = np.array(g_i, dtype=np.int64).reshape(4, NUM_DELAYS)
     g_q = np.array(g_q, dtype=np.int64).reshape(4, NUM_DELAYS)
     g_i[hist + 1:] = 0
     g_q[hist + 1:] = 0
     weight = np.array([signed(w, 12) for w in weights], dtype=np.int64)
-    total_i = weight @ g_i
-    total_q = weight @ g_q
+    return weight @ g_i, weight @ g_q
+
+
+def scale_taps(total, tap_shift, tap_floor=0):
+    """Rounded to nearest with ties toward +inf, or floored when tap_floor is set, then saturated."""
     shift = 10 + (tap_shift & 0xF)
-    return saturate(total_i >> shift, 12), saturate(total_q >> shift, 12)
+    total = np.asarray(total, dtype=np.int64)
+    if not tap_floor:
+        total = total + (1 << (shift - 1))
+    return saturate(total >> shift, 12)
+
+
+def filter_taps(g_i, g_q, weights, hist, tap_shift, tap_floor=0):
+    total_i, total_q = filter_totals(g_i, g_q, weights, hist)
+    return scale_taps(total_i, tap_shift, tap_floor), scale_taps(total_q, tap_shift, tap_floor)
+
+
+def tap_error(totals, tap_shift, tap_floor):
+    """Mean and mean absolute error of the scaled taps against T(d) / 2^(10 + TAP_SHIFT), in LSB."""
+    totals = np.concatenate([np.ravel(np.asarray(total, dtype=np.int64)) for total in totals])
+    exact = totals / float(1 << (10 + (tap_shift & 0xF)))
+    error = scale_taps(totals, tap_shift, tap_floor) - exact
+    return float(error.mean()), float(np.abs(error).mean())
 
 
 def noise_floor(t_i, t_q, noise_scale):
@@ -314,9 +334,9 @@
 
 
 def wiener_packet(user, slot, hist, rebuilt, slot_format, doppler, g_i, g_q, weights, tap_shift,
-                  noise_scale):
+                  noise_scale, tap_floor=0):
     """The nine 64-bit beats of one user slot, header first."""
-    t_i, t_q = filter_taps(g_i, g_q, weights, hist, tap_shift)
+    t_i, t_q = filter_taps(g_i, g_q, weights, hist, tap_shift, tap_floor)
     magnitude, floor = noise_floor(t_i, t_q, noise_scale)
 
     header = ((user & 0x7F) | ((slot & 0xF) << 7) | ((hist & 0x3) << 11) | ((rebuilt & 1) << 13)
@@ -443,10 +463,11 @@
     return frame_start_halfchip + tau + HALF_CHIPS_PER_FRAME * frame + HALF_CHIPS_PER_SLOT * slot
 
 
-def expected_packets(half_i, half_q, frame_start_halfchip, users, regs, slots=None):
+def expected_packets(half_i, half_q, frame_start_halfchip, users, regs, slots=None, totals=None):
     """Packets keyed by (user, slot, frame, hist) for every hist from 0 to 3 that the samples allow.
 
-    regs holds pilot (15 words), weights (8 sets of 4), tap_shift and noise_scale. A user dict adds
+    regs holds pilot (15 words), weights (8 sets of 4), tap_shift, noise_scale and optionally tap_floor (0 when
+    left out). A dict given as totals receives T(d) of each packet, I and Q, under the same key. A user dict adds
     user (number 0 to 127, else its list position) and doppler to the synth_signal fields. slots lists
     (frame, slot) pairs, every one for every user; None takes every slot inside the samples. Header bit 13
     (rebuilt) is set exactly when hist is 0, since a restored state always carries a history count of 1 to 3.
@@ -495,7 +516,9 @@
                     g_i[0], g_q[0] = estimate(global_slot)
                 packets[(number, slot, frame, hist)] = wiener_packet(
                     number, slot, hist, int(hist == 0), slot_format, doppler, g_i, g_q, weights,
-                    regs["tap_shift"], regs["noise_scale"])
+                    regs["tap_shift"], regs["noise_scale"], regs.get("tap_floor", 0))
+                if totals is not None:
+                    totals[(number, slot, frame, hist)] = filter_totals(g_i, g_q, weights, hist)
     return packets
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,9 @@
 P_JITTER = 10
 P_GAP_START = 11
 P_GAP_BEATS = 12
+P_FLOOR_ENTRIES = 13
+P_RELEASE_EPOCH = 14
+P_CASE_LINES = 15
 P_TEST = 16
 PARAM_SIZE = 64
 
@@ -59,10 +62,38 @@
 ]
 
 
+# Tap cases of the scaling, counted by the bench. An edge is a range of T(d) in units of 2^(9 + TAP_SHIFT), half an
+# LSB of the tap: rounding gives +2047 from 2046.5, +2048 sent as +2047 from 2047.5, -2047 from -2047.5, -2048 from
+# -2048.5 and -2049 sent as -2048 below that.
+TIE_POSITIVE = 1
+TIE_NEGATIVE = 2
+EDGES = {3: (4093, 4094), 4: (4095, 4097), 5: (-4095, -4094), 6: (-4097, -4095), 7: (-4099, -4097)}
+
+
 def context_address(user, word, half):
     return A_CONTEXT + 16 * user + 8 * word + 4 * half
 
 
+def tap_cases(totals, tap_shift, beats):
+    """(delay, part, kind) of every tie and saturation edge that the packet shows at the port."""
+    half = 1 << (9 + tap_shift)
+    taps = model.decode_packet(beats)["taps"]
+    found = []
+    for part in range(2):
+        total = np.asarray(totals[part], dtype=np.int64)
+        floored = model.scale_taps(total, tap_shift, tap_floor=1)
+        for d in range(model.NUM_DELAYS):
+            if not taps[d][2]:
+                continue
+            value = int(total[d])
+            if value % (2 * half) == half and taps[d][part] != floored[d]:
+                found.append((d, part, TIE_POSITIVE if value > 0 else TIE_NEGATIVE))
+            for kind, (low, high) in EDGES.items():
+                if low * half <= value < high * half:
+                    found.append((d, part, kind))
+    return found
+
+
 class Run:
     """One run: users, timelines, stream, setup sections and the expected packets."""
 
@@ -71,14 +102,20 @@
         self.rng = np.random.default_rng(seed)
         self.seed = seed
         self.pilot = [int(v) for v in self.rng.integers(0, 1 << 32, 15, dtype=np.uint64)]
-        self.regs = {"pilot": self.pilot, "weights": WEIGHT_SETS, "tap_shift": tap_shift,
-                     "noise_scale": noise_scale}
+        self.regs = {"pilot": self.pilot, "weights": [list(weights) for weights in WEIGHT_SETS],
+                     "tap_shift": tap_shift, "noise_scale": noise_scale, "tap_floor": 0}
         self.irq_enable = irq_enable
         self.params = [0] * PARAM_SIZE
         self.params[P_PARITY] = parity
         self.stream = []
         self.strobes = []
         self.entries = {}
+        self.floor_entries = {}
+        self.floor_file = False
+        self.as_release = True
+        self.cases = []
+        self.wanted = set()
+        self.totals = {}
         self.groups = {}
         self.required = set()
         self.sections = []
@@ -121,11 +158,7 @@
 
     def base_setup(self, run=True):
         writes = [(A_PILOT + 4 * s, word) for s, word in enumerate(self.pilot)]
-        for d, weights in enumerate(WEIGHT_SETS):
-            for k in range(2):
-                low = weights[2 * k] & 0xFFF
-                high = weights[2 * k + 1] & 0xFFF
-                writes.append((A_WEIGHT + 8 * d + 4 * k, low | (high << 16)))
+        writes.extend(self.weight_writes(range(8)))
         writes.append((A_NOISE_SCALE, self.regs["noise_scale"]))
         writes.append((A_TAP_SHIFT, self.regs["tap_shift"]))
         writes.append((A_IRQ_ENABLE, self.irq_enable))
@@ -136,6 +169,16 @@
         self.sections.append(writes)
         return writes
 
+    def weight_writes(self, sets):
+        writes = []
+        for d in sets:
+            weights = self.regs["weights"][d]
+            for k in range(2):
+                low = weights[2 * k] & 0xFFF
+                high = weights[2 * k + 1] & 0xFFF
+                writes.append((A_WEIGHT + 8 * d + 4 * k, low | (high << 16)))
+        return writes
+
     def first_strobe_beat(self):
         # Setup must be done before the first strobe, so every user is enabled when its first slot completes
         writes = sum(len(section) for section in self.sections[:1])
@@ -208,8 +251,11 @@
         wanted = [pair for pair in slots if pair in eligible]
         if len(wanted) != len(slots):
             raise ValueError(f"{self.name}: user {user['user']} slots {slots} not all inside the timeline")
+        totals = {}
         packets = model.expected_packets(line["half_i"], line["half_q"], line["origin"], [config], self.regs,
-                                         wanted)
+                                         wanted, totals)
+        floored = model.expected_packets(line["half_i"], line["half_q"], line["origin"], [config],
+                                         dict(self.regs, tap_floor=1), wanted)
         for (number, slot, frame, hist), beats in packets.items():
             global_slot = 15 * frame + slot
             earlier = 0
@@ -219,6 +265,10 @@
                 continue
             key = (line["epoch"], number, slot, hist)
             self.entries[key] = beats
+            self.totals[key] = totals[(number, slot, frame, hist)]
+            self.floor_entries[key] = floored[(number, slot, frame, hist)]
+            for d, part, kind in tap_cases(totals[(number, slot, frame, hist)], self.regs["tap_shift"], beats):
+                self.cases.append((key, d, part, kind, self.regs["tap_shift"]))
             self.groups[key] = self.first_word(user, frame, slot) + PASS_WORDS - 1
             if required:
                 self.required.add((line["epoch"], number, slot))
@@ -229,6 +279,14 @@
         yi, yq = model.despread(line["half_i"], line["half_q"], first, user["n"], slot)
         return model.combine_detail(yi, yq, user["slot_format"], self.pilot[slot])
 
+    def require_cases(self, wanted):
+        """Every wanted (kind, TAP_SHIFT) shows in a required packet."""
+        shown = {(kind, shift) for key, d, part, kind, shift in self.cases if key[:3] in self.required}
+        missing = sorted(set(wanted) - shown)
+        if missing:
+            raise ValueError(f"{self.name}: tap cases {missing} do not occur")
+        self.wanted |= set(wanted)
+
     def check_word_a(self, check, user, n, slot, hist):
         self.context.append((check, user, model.saved_word_a(n, slot, hist)))
 
@@ -255,7 +313,25 @@
             expected_lines.append(f"{expected_header:016x}")
             expected_lines.extend(f"{beat:016x}" for beat in self.entries[key][1:])
 
+        floor_lines = []
+        for key in sorted(self.entries):
+            beats = self.floor_entries[key]
+            beats = [beats[0] & ~(1 << 13) | ((key[3] == 0) << 13)] + beats[1:]
+            self.floor_entries[key] = beats
+            if self.floor_file:
+                floor_lines.append("0" * 16)
+                floor_lines.extend(f"{beat:016x}" for beat in beats)
+        case_lines = []
+        for key, d, part, kind, shift in self.cases:
+            epoch, number, slot, hist = key
+            wanted = int((kind, shift) in self.wanted)
+            word = ((wanted << 56) | (shift << 48) | (kind << 40) | (part << 36) | (d << 32) | (epoch << 24)
+                    | (number << 16) | (slot << 8) | hist)
+            case_lines.append(f"{word:016x}")
+
         self.params[P_BEATS] = len(self.stream)
+        self.params[P_FLOOR_ENTRIES] = len(self.entries) if self.floor_file else 0
+        self.params[P_CASE_LINES] = len(case_lines)
         self.params[P_GAP_START], self.params[P_GAP_BEATS] = self.gap
         self.params[P_ENTRIES] = len(self.entries)
         self.params[P_SETUP_LINES] = len(setup_lines)
@@ -271,8 +347,19 @@
         dump("params.hex", [f"{value & 0xFFFFFFFF:08x}" for value in self.params])
         gap_start, gap_beats = self.gap
         kept = self.stream[:gap_start] + self.stream[gap_start + gap_beats:]
+
+        # A run on release 1.1's stimulus and settings gives release 1.1's vectors in floor mode
+        if RELEASE_CASES is not None and self.as_release:
+            release = RELEASE_CASES / self.name
+            stream = (release / "stream.hex").read_text().split("\n")[1:-1]
+            if stream != [f"{beat:05x}" for beat in kept]:
+                raise ValueError(f"{self.name}: the stream differs from release 1.1's")
+            if self.entries and read_expected(release / "expected.hex") != self.floor_entries:
+                raise ValueError(f"{self.name}: floor mode differs from release 1.1's vectors")
         dump("stream.hex", [f"{beat:05x}" for beat in kept])
         dump("expected.hex", expected_lines)
+        dump("expected_floor.hex", floor_lines)
+        dump("cases.hex", case_lines)
         dump("setup.hex", setup_lines)
         dump("context.hex", [f"{check:02x}{user:02x}{word:016x}" for check, user, word in self.context])
         print(f"{self.name}: {len(self.stream)} beats, {len(self.entries)} expected packets, "
@@ -283,6 +370,68 @@
     return beat + 400
 
 
+def case_cover(estimates, tap_shift, noise_scale, kinds):
+    """For every first weight from -2048 to 2047, how many taps of each wanted kind the packets of the given refined
+    estimates (hist 0, so only the first weight counts) show at the port."""
+    weights = np.arange(-2048, 2048, dtype=np.int64)
+    half = 1 << (9 + tap_shift)
+    shift = 10 + tap_shift
+    cover = np.zeros((len(weights), len(kinds)), dtype=np.int64)
+    for g_i, g_q in estimates:
+        estimate = np.stack([np.asarray(g_i, dtype=np.int64), np.asarray(g_q, dtype=np.int64)])
+        total = weights[:, None, None] * estimate[None]
+        rounded = np.clip((total + half) >> shift, -2048, 2047)
+        floored = np.clip(total >> shift, -2048, 2047)
+        magnitude = np.abs(rounded).sum(axis=1)
+        floor = (magnitude.sum(axis=1) * noise_scale) >> 8
+        kept = (magnitude >= floor[:, None])[:, None, :]
+        tie = (total % (2 * half) == half) & kept & (rounded != floored)
+        for k, kind in enumerate(kinds):
+            if kind == TIE_POSITIVE:
+                hit = tie & (total > 0)
+            elif kind == TIE_NEGATIVE:
+                hit = tie & (total < 0)
+            else:
+                low, high = EDGES[kind]
+                hit = (total >= low * half) & (total < high * half) & kept
+            cover[:, k] += hit.sum(axis=(1, 2))
+    return weights, cover
+
+
+def choose_weights(run, line, users, kinds):
+    """Sets the first weight of each user's Doppler set, greedily, so that their slot 0 packets show the wanted
+    kinds at the run's present TAP_SHIFT and NOISE_SCALE, as many kinds as possible and then as many taps. Returns
+    the kinds that no choice shows."""
+    sets = sorted({user["doppler"] for user in users})
+    covers = {}
+    for d in sets:
+        estimates = []
+        for user in users:
+            if user["doppler"] == d:
+                detail = run.combined(line, user, 0, 0)
+                estimates.append((detail["hi"], detail["hq"]))
+        covers[d] = case_cover(estimates, run.regs["tap_shift"], run.regs["noise_scale"], kinds)
+    remaining = list(kinds)
+    free = list(sets)
+    while remaining and free:
+        best = None
+        for d in free:
+            weights, cover = covers[d]
+            columns = [kinds.index(kind) for kind in remaining]
+            score = (cover[:, columns] > 0).sum(axis=1) * 1000 + cover[:, columns].sum(axis=1)
+            index = int(np.argmax(score))
+            if score[index] > 0 and (best is None or score[index] > best[0]):
+                best = (int(score[index]), d, int(weights[index]),
+                        [kind for kind, hits in zip(remaining, cover[index, columns]) if hits > 0])
+        if best is None:
+            break
+        _, d, weight, shown = best
+        run.regs["weights"][d][0] = weight
+        free.remove(d)
+        remaining = [kind for kind in remaining if kind not in shown]
+    return remaining
+
+
 # RUNS
 
 def run_latency():
@@ -319,6 +468,8 @@
 
 def run_workload(bursts=2):
     run = Run("workload", 12, tap_shift=3, noise_scale=20)
+    # Both scalings of every packet, since CTRL is rewritten during some passes of the second burst
+    run.floor_file = True
     numbers = sorted(run.rng.choice(128, 112, replace=False))
     # Every user slot starts at word 3 of the first frame, so all 112 complete on one word
     base = 8 * (8323)
@@ -337,7 +488,21 @@
     for b in range(bursts):
         run.params[P_TEST + 1 + b] = 2 + b
     run.params[P_TEST + 5] = run.completion_beat(line, run.users[0], -1, 2)
+    run.params[P_TEST + 8] = len(run.users) + 8
+    run.params[P_TEST + 9] = len(run.users) + 40
     run.params[P_INCOMPLETE] = run.incomplete_completions(line)
+
+    # Scaling error over the taps that the run sends, each slot with its longest history
+    sent = {}
+    for key in run.entries:
+        if sent.get(key[:3], -1) < key[3]:
+            sent[key[:3]] = key[3]
+    totals = [run.totals[slot + (hist,)] for slot, hist in sent.items()]
+    totals = [part for pair in totals for part in pair]
+    for tap_floor in (1, 0):
+        mean, absolute = model.tap_error(totals, run.regs["tap_shift"], tap_floor)
+        print(f"workload: TAP_FLOOR {tap_floor}, mean tap error {mean:+.4f} LSB, mean magnitude {absolute:.4f} LSB, "
+              f"over {16 * len(totals)} taps against T(d) / 2^{10 + run.regs['tap_shift']}")
     return run
 
 
@@ -393,14 +558,30 @@
 
 def run_rst_axi():
     run = Run("rst_axi", 15, tap_shift=4, noise_scale=16, parity=1)
+    run.as_release = False
     users = burst_users(run, 6, 7)
+    # One Doppler set each, so that each user's first weight can put one of its taps on a saturation edge
+    users[4]["doppler"] = 0
+    users[5]["doppler"] = 2
     run.base_setup()
     strobe = run.first_strobe_beat()
     run.params[P_RELEASE_BEAT] = strobe - 24
     completion = strobe + WORD_CHIPS * 642 + 3
     line = run.timeline(strobe, tail(completion + 200))
+
+    # The lowest TAP_SHIFT at which first weights put taps on every saturation edge
+    for tap_shift in range(4):
+        run.regs["tap_shift"] = tap_shift
+        run.regs["weights"] = [list(weights) for weights in WEIGHT_SETS]
+        if not choose_weights(run, line, users, list(EDGES)):
+            break
+    else:
+        raise ValueError("rst_axi: no weights put taps on every saturation edge")
+    run.sections.clear()
+    run.base_setup()
     for user in users:
         run.expect(line, user, [(0, 0)])
+    run.require_cases([(kind, tap_shift) for kind in EDGES])
     run.params[P_TEST] = completion + 100
     run.params[P_TEST + 1] = users[0]["user"]
     run.params[P_INCOMPLETE] = run.incomplete_completions(line)
@@ -433,6 +614,7 @@
 
 def run_phases():
     run = Run("phases", 17, tap_shift=5, noise_scale=16)
+    run.as_release = False
     run.params[P_JITTER] = 1
     users = [run.user(40, 3), run.user(41, 6)]
     run.base_setup()
@@ -443,17 +625,60 @@
     strobes = [strobe + gap * k for k in range(len(releases) + 1)]
     off_phase = strobes[-1] + gap + 1
     ends = [beat - 40 for beat in strobes[1:]] + [off_phase, tail(off_phase + WORD_CHIPS * 643)]
+    # Each later timeline has its own TAP_SHIFT and first weights, written while no slot is in flight, so that
+    # its taps show ties above and below zero. Ties at TAP_SHIFT 15 need a refined estimate of -32,768, from one
+    # strong user beside a weak one, and a first weight of 512 or 1,536 either way. A noise scale of 0 keeps
+    # those small taps.
+    sets = sorted({user["doppler"] for user in users})
+    if len(sets) != len(users):
+        raise ValueError("phases: the users share a Doppler set")
+    settings = [None, (0, 16), (15, 0), (4, 16), (15, 0)]
+    strong = [dict(amplitude=8.0, paths=[(0, -1.0)]), dict(amplitude=8.0, paths=[(1, -0.9 - 0.3j)])]
+    weak = dict(amplitude=0.3)
+    wanted = {(kind, shift) for _, (shift, _) in zip(range(4), settings[1:]) for kind in (TIE_POSITIVE,
+                                                                                          TIE_NEGATIVE)}
+    needed = set(wanted)
     incomplete = 0
-    for beat, end in zip(strobes + [off_phase], ends):
-        line = run.timeline(beat, end)
+    for epoch, (beat, end) in enumerate(zip(strobes + [off_phase], ends)):
+        if settings[epoch] is None or not any(shift == settings[epoch][0] for _, shift in needed):
+            line = run.timeline(beat, end)
+        else:
+            tap_shift, noise_scale = settings[epoch]
+            kinds = [kind for kind, shift in sorted(needed) if shift == tap_shift]
+            variants = [None]
+            if tap_shift == 15:
+                variants = [pair for change in strong for pair in ([change, weak], [weak, change])]
+            for attempt, variant in enumerate(variants):
+                saved = [dict(user) for user in users]
+                if variant is not None:
+                    for user, change in zip(users, variant):
+                        user.update(change)
+                start = len(run.stream)
+                line = run.timeline(beat, end)
+                for user, old in zip(users, saved):
+                    user.update(old)
+                run.regs["tap_shift"] = tap_shift
+                run.regs["noise_scale"] = noise_scale
+                for d in sets:
+                    run.regs["weights"][d] = list(WEIGHT_SETS[d])
+                remaining = choose_weights(run, line, users, kinds)
+                if len(remaining) < len(kinds) or attempt == len(variants) - 1:
+                    break
+                del run.stream[start:]
+                run.strobes.pop()
+            needed -= {(kind, tap_shift) for kind in kinds if kind not in remaining}
+            run.sections.append([(A_TAP_SHIFT, tap_shift), (A_NOISE_SCALE, noise_scale)]
+                                + run.weight_writes(sets))
         for user in users:
             run.expect(line, user, [(0, 0)])
         incomplete += run.incomplete_completions(line)
+    run.require_cases(wanted)
     run.params[P_TEST] = len(releases)
     run.params[P_TEST + 1] = len(users)
     for r, phase in enumerate(releases):
         run.params[P_TEST + 2 + 2 * r] = strobes[r] + WORD_CHIPS * 642 + 3 + 120
         run.params[P_TEST + 3 + 2 * r] = strobes[r + 1] - (20 + phase)
+    run.params[P_TEST + 8] = strobes[-1] + WORD_CHIPS * 642 + 3 + 120
     run.params[P_INCOMPLETE] = incomplete
     return run
 
@@ -605,9 +830,24 @@
     run.params[P_TEST] = next_strobe + WORD_CHIPS * 600
     run.check_word_a(1, 53, short["n"], 0, 0)
     run.check_word_a(1, 52, earlier["n"], 13, 0)
+
+    # The next antenna frame runs with TAP_FLOOR set, and the bench holds its packets to release 1.1's own
+    # vectors of the same stimulus
+    run.params[P_RELEASE_EPOCH] = second["epoch"] + 1
     return run
 
 
+def read_expected(path):
+    """Packets of an expected.hex, keyed by (epoch, user, slot, hist)."""
+    lines = [line for line in path.read_text().split("\n")[1:] if line]
+    packets = {}
+    for index in range(0, len(lines), 10):
+        word = int(lines[index], 16)
+        key = ((word >> 24) & 0xFF, (word >> 16) & 0x7F, (word >> 8) & 0xF, word & 0x3)
+        packets[key] = [int(line, 16) for line in lines[index + 1:index + 10]]
+    return packets
+
+
 def run_history():
     run = Run("history", 22, tap_shift=2, noise_scale=12)
     run.params[P_JITTER] = 1
@@ -680,11 +920,18 @@
 }
 
 
+RELEASE_CASES = None
+
+
 def main():
+    global RELEASE_CASES
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("runs", nargs="*", default=list(RUNS))
     parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
+    parser.add_argument("--release-cases", help="release 1.1's cases, which the frame run's floor mode must match")
     args = parser.parse_args()
+    if args.release_cases:
+        RELEASE_CASES = pathlib.Path(args.release_cases)
     for name in args.runs:
         RUNS[name]().write(args.out)
 
--- a/model/test_che_model.py
+++ b/model/test_che_model.py
@@ -285,7 +285,7 @@
     g_q = rng.integers(-32768, 32768, (4, 16))
     g_i[0, :2] = [32767, -32768]
     g_q[0, :2] = [-1, -17]
-    beats = model.wiener_packet(5, 9, 3, 0, 1, 6, g_i, g_q, [1024, 0, 0, 0], 4, 0)
+    beats = model.wiener_packet(5, 9, 3, 0, 1, 6, g_i, g_q, [1024, 0, 0, 0], 4, 0, tap_floor=1)
     packet = model.decode_packet(beats)
     assert [tap[0] for tap in packet["taps"]] == list(g_i[0] >> 4)
     assert [tap[1] for tap in packet["taps"]] == list(g_q[0] >> 4)
@@ -321,8 +321,42 @@
 
     g_i = np.full((4, 16), -1)
     g_q = np.full((4, 16), 1)
-    t_i, t_q = model.filter_taps(g_i, g_q, [1, 0, 0, 0], 0, 0)
+    t_i, t_q = model.filter_taps(g_i, g_q, [1, 0, 0, 0], 0, 0, tap_floor=1)
     assert np.all(t_i == -1) and np.all(t_q == 0)
+    t_i, t_q = model.filter_taps(g_i, g_q, [1, 0, 0, 0], 0, 0)
+    assert np.all(t_i == 0) and np.all(t_q == 0)
+
+
+def test_rounding_ties_toward_plus_infinity():
+    for shift in (0, 4, 15):
+        half = 1 << (9 + shift)
+        one = 1 << (10 + shift)
+        totals = np.array([half, -half, 5 * half, -5 * half, half - 1, -half - 1, one - 1, -one])
+        assert list(model.scale_taps(totals, shift)) == [1, 0, 3, -2, 0, -1, 1, -1]
+        assert list(model.scale_taps(totals, shift, tap_floor=1)) == [0, -1, 2, -3, 0, -1, 0, -1]
+
+
+def test_rounding_saturation_edges():
+    for shift in (0, 5, 15):
+        half = 1 << (9 + shift)
+        totals = np.array([4093, 4094, 4095, 4096, 4097, -4093, -4095, -4096, -4097, -4098, -4099]) * half
+        assert list(model.scale_taps(totals, shift)) == [2047, 2047, 2047, 2047, 2047, -2046, -2047, -2048, -2048,
+                                                         -2048, -2048]
+        assert list(model.scale_taps(totals, shift, tap_floor=1)) == [2046, 2047, 2047, 2047, 2047, -2047, -2048,
+                                                                      -2048, -2048, -2048, -2048]
+
+    # The largest filter outputs round without wrapping at every shift
+    for shift in range(16):
+        assert model.scale_taps(np.array([(1 << 29) - 1]), shift)[0] == min(2047, (1 << (19 - shift)))
+        assert model.scale_taps(np.array([-(1 << 29)]), shift)[0] == max(-2048, -(1 << (19 - shift)))
+
+
+def test_tap_error():
+    totals = [np.arange(-4096, 4096) * 37]
+    mean_floor, absolute_floor = model.tap_error(totals, 0, 1)
+    mean_round, absolute_round = model.tap_error(totals, 0, 0)
+    assert -0.52 < mean_floor < -0.48 and 0.48 < absolute_floor < 0.52
+    assert abs(mean_round) < 0.01 and 0.23 < absolute_round < 0.27
 
 
 def test_noise_floor_boundary():
