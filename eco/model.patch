diff -ruN a/model/rach_model.py b/model/rach_model.py
--- a/model/rach_model.py
+++ b/model/rach_model.py
@@ -963,12 +963,16 @@
 # ------------------------------------------------------------------------------
 
 
+# Cases of the final revision are written with rate tracking on (--rate)
+RATE_TRACKING = False
+
+
 class Case:
-    def __init__(self, name, seed, config=DEFAULTS, rate_tracking=False):
+    def __init__(self, name, seed, config=DEFAULTS, rate_tracking=None):
         self.name = name
         self.rng = np.random.default_rng(seed)
         self.config = config
-        self.rate_tracking = rate_tracking
+        self.rate_tracking = RATE_TRACKING if rate_tracking is None else rate_tracking
         self.detector = Detector(config)
         self.beats = []
         self.segments = []
@@ -1137,6 +1141,11 @@
             raise ValueError(f"{self.name}: fixed-point LLR signs differ from the transmitted bits")
         record["fw_final"] = self.fw_bound(record, result)
         record["rescore"] = result.rescore
+        if result.code == 0 and record["rate_check"] is not None:
+            expected, tolerance = record["rate_check"]
+            if abs(result.trace[-1][2] - expected) > tolerance:
+                raise ValueError(f"{self.name}: rate {result.trace[-1][2]} after the last slot, {expected} planned")
+        record["rate_final"] = result.trace[-1][2] if result.trace else 0
 
     def fw_bound(self, record, result):
         # The final word is checked within FW_TOLERANCE, so the loop must keep every start error
@@ -1163,7 +1172,8 @@
             raise ValueError(f"{self.name}: final frequency word may move {worst} units")
         return result.fw_final
 
-    def place(self, detection_index, user, slots, silent=False, nowait=False, wrong_variants=(), first_slot=0):
+    def place(self, detection_index, user, slots, silent=False, nowait=False, wrong_variants=(), first_slot=0,
+              rate_check=None):
         detection = self.detections[detection_index]["detection"]
         code = 0 if (detection.score16 >> 1) >= self.config.pilot_threshold else 1
         if code == 0 and detection.empty_class and any(word != (0, 0) for word in detection.words):
@@ -1174,7 +1184,7 @@
                       bits=bits, silent=silent, started=False, done=False, slots_seen=[], fw_final=0,
                       next_slot=0, mask_start=len(self.masks), pilot_threshold=self.config.pilot_threshold,
                       rescore=0, wrong_variants=wrong_variants, rate=self.placement_rate(), first_slot=first_slot,
-                      cell=self.config.cells[detection.carrier])
+                      cell=self.config.cells[detection.carrier], rate_check=rate_check)
         self.msg3.append(record)
         for slot in range(slots if code == 0 else 0):
             self.masks.extend(slot_bits_order(bits[144 * slot:144 * (slot + 1)]))
@@ -1294,6 +1304,13 @@
             handle.write(header)
             handle.write(f"{len(self.msg3):042x}\n")
             for record in self.msg3:
+                # Rate fields ahead of the base revision's line: the context's
+                # limit and shift, and the settled rate with its tolerance
+                rate_limit, rate_shift = record["rate"]
+                expected, tolerance = record["rate_check"] or (0, 0)
+                if self.rate_tracking:
+                    handle.write(f"{(rate_limit or 0) & RATE_LIMIT_MASK:04x}{rate_shift & 0xF:02x}"
+                                 f"{int(record['rate_check'] is not None):02x}{to_unsigned16(expected):04x}{tolerance:04x}")
                 handle.write(f"{record['first_slot']:02x}{record['cell']:08x}{record['reference']:04x}{record['slots']:02x}{record['code']:02x}"
                              f"{to_unsigned16(record['fw_final']):04x}{record['pilot_threshold']:04x}"
                              f"{record['mask_start']:08x}{record['carrier']:02x}{record['rescore']:04x}"
@@ -1389,18 +1406,27 @@
     return head + pilots + tail
 
 
+# Rate limit of the workload in the final revision, wide enough never to clamp
+WORKLOAD_RATE_LIMIT = 4096
+
+
 def build_workload():
     case = Case("workload", 101)
     config = Config(cells=TEST_CELLS, reps=(2, 2, 2, 2), demap_shift=13)
     case.ring_read(REG_ID, ID_VALUE)
-    case.ring_read(REG_CAPS, 0x1040, 0xFFF0)
+    if case.rate_tracking:
+        # The final revision sets CAPS bit 16 and decodes RATE_LIMIT at 0x06
+        config = replace(config, rate_limit=WORKLOAD_RATE_LIMIT)
+        case.ring_read(REG_CAPS, 0x11040, 0x1FFF0)
+    else:
+        case.ring_read(REG_CAPS, 0x1040, 0xFFF0)
     case.op(OP_RING_FOREIGN)
     for register in REG_CELL:
         case.ring_read(register, 0)
     case.ring_write(REG_CELL[2], 0xFFFFFFFF)
     case.ring_read(REG_CELL[2], CELL_MASK)
     case.configure(config, clear_stats=True)
-    case.op(OP_RING_STATUS, 0x06, 1, 2)
+    case.op(OP_RING_STATUS, 0x07 if case.rate_tracking else 0x06, 1, 2)
     case.op(OP_RING_STATUS, REG_ID, 0, 2)
     case.op(OP_RING_STATUS, REG_COMMIT, 1, 2)
     case.op(OP_RING_STATUS, REG_CELL[3] + 1, 1, 2)
@@ -2573,6 +2599,262 @@
     return case
 
 # ------------------------------------------------------------------------------
+# Final revision cases
+# ------------------------------------------------------------------------------
+
+# Drifts in frequency units per slot. The rate after the last slot is checked
+# over every hypothesis that the LLRs allow, within RATE_SETTLE_TOLERANCE rate
+# units of the drift, or exactly at a clamp.
+RATE_DRIFT = 12.5
+RATE_CLAMP_DRIFT = 6.0
+RATE_CLAMP_LIMIT = 300
+RATE_SETTLE_TOLERANCE = 400
+
+
+def drifting_user(case, carrier, candidate, ta, freq, drift, amplitude=6500):
+    user = make_user(case, carrier, candidate, ta, freq, amplitude)
+    user.drift = drift
+    return user
+
+
+def settles(user):
+    return round(user.drift * (1 << FRACTION_BITS)), RATE_SETTLE_TOLERANCE
+
+
+def rate_config(limit, shift, **settings):
+    return Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=14, rate_limit=limit, rate_shift=shift, **settings)
+
+
+def drift_occasion(case, users):
+    # One occasion on every carrier that has users, each user detected
+    carriers = sorted({user.carrier for user in users})
+    streams = [case.occasion_beats(c, [u for u in users if u.carrier == c], 2) for c in carriers]
+    found = case.tones(interleave(streams))
+    expect_candidates(case, found, [(u.carrier, u.candidate) for u in users])
+    case.wait_detections()
+    return [find(case, found, u.carrier, u.candidate) for u in users]
+
+
+def set_rate_limit(case, config):
+    case.ring_write(REG_RATE_LIMIT, config.rate_limit | (config.rate_shift << 16))
+    case.op(OP_COMMIT)
+    case.model_reset_config(config)
+
+
+def build_rate_drift():
+    case = Case("rate_drift", 1212, rate_tracking=True)
+    config = rate_config(0x7FFF, 3)
+    case.configure(config, clear_stats=True)
+    case.op(OP_LLR_READY, READY_RANDOM)
+    case.op(OP_RPT_READY, READY_RANDOM)
+
+    # a constant drift over 32 slots, on which the rate settles
+    users = [drifting_user(case, 0, 9, 1400, 3100, RATE_DRIFT),
+             drifting_user(case, 1, 22, -2100, -4700, RATE_CLAMP_DRIFT),
+             drifting_user(case, 2, 40, 800, 6100, -RATE_CLAMP_DRIFT)]
+    found = drift_occasion(case, users)
+    settling = case.place(found[0], users[0], 32, rate_check=settles(users[0]))
+    case.slots([case.msg3_slot_beats(settling) for _ in range(32)], PACE_BURST)
+    case.wait_msg3(settling)
+
+    # drifts beyond the limit at both signs, placed after the limit is
+    # committed, so that the rate stays clamped at +L and -L
+    set_rate_limit(case, rate_config(RATE_CLAMP_LIMIT, 3))
+    records = [case.place(found[1], users[1], 16, rate_check=(RATE_CLAMP_LIMIT, 0)),
+               case.place(found[2], users[2], 16, rate_check=(-RATE_CLAMP_LIMIT, 0))]
+    blocks = [slot_block(case, [(1, records[0]), (2, records[1])]) for _ in range(16)]
+    case.slots(blocks, PACE_BURST)
+    for record in records:
+        case.wait_msg3(record)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.op(OP_EXPECT_STATUS, 0)
+    case.end_phase()
+    return case
+
+
+def build_rate_write():
+    case = Case("rate_write", 1313, rate_tracking=True)
+    old = rate_config(0x7FFF, 3)
+    new = rate_config(RATE_CLAMP_LIMIT, 5)
+    case.configure(old, clear_stats=True)
+    case.op(OP_LLR_READY, READY_HIGH)
+    case.op(OP_RPT_READY, READY_HIGH)
+    users = [drifting_user(case, 3, 14, -600, 2500, RATE_DRIFT),
+             drifting_user(case, 3, 37, 1900, -3900, RATE_DRIFT)]
+    found = drift_occasion(case, users)
+
+    # RATE_LIMIT written and then committed in the middle of a Msg3, which
+    # keeps the copy that it took at its placement
+    first = case.place(found[0], users[0], 24, rate_check=settles(users[0]))
+    slots = [case.msg3_slot_beats(first) for _ in range(24)]
+    case.slots(slots[:8])
+    case.ring_write(REG_RATE_LIMIT, new.rate_limit | (new.rate_shift << 16))
+    case.ring_read(REG_RATE_LIMIT, new.rate_limit | (new.rate_shift << 16))
+    case.slots(slots[8:16])
+    case.op(OP_COMMIT)
+    case.model_reset_config(new)
+    case.slots(slots[16:])
+    case.wait_msg3(first)
+
+    # the next placement takes the new limit and shift
+    second = case.place(found[1], users[1], 16, rate_check=(RATE_CLAMP_LIMIT, 0))
+    case.slots([case.msg3_slot_beats(second) for _ in range(16)])
+    case.wait_msg3(second)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.op(OP_EXPECT_STATUS, 0)
+    case.end_phase()
+    return case
+
+
+RATE_RESET_CONFIG = rate_config(1000, 3)
+RATE_STAGED = rate_config(200, 6)
+
+
+def build_rate_reset():
+    case = Case("rate_reset", 1414, rate_tracking=True)
+    drift = 600 / 256
+
+    # phase 0, setup
+    case.configure(RATE_RESET_CONFIG, clear_stats=True)
+    case.op(OP_LLR_READY, READY_HIGH)
+    case.op(OP_RPT_READY, READY_HIGH)
+    case.end_phase()
+
+    # phase 1, a Msg3 for a core reset to cut
+    owner = drifting_user(case, 1, 4, 900, -2600, drift)
+    found = drift_occasion(case, [owner])
+    record = case.place(found[0], owner, 8)
+    case.slots([case.msg3_slot_beats(record) for _ in range(8)])
+    case.wait_msg3(record)
+    case.end_phase()
+    case.model_reset(RATE_RESET_CONFIG)
+
+    # phase 2, two placements wait at the closed command port and are refused,
+    # then a Msg3 takes the reloaded limit
+    case.raw_command((1 << 30) | (1 << 28) | (0x10 << 22), REASON_UNKNOWN, nowait=True)
+    case.raw_command((1 << 30) | (1 << 28) | (0x11 << 22), REASON_UNKNOWN, nowait=True)
+    case.read_config(RATE_RESET_CONFIG)
+    owner = drifting_user(case, 1, 33, -1700, 4300, drift)
+    found = drift_occasion(case, [owner])
+    case.op(OP_WAIT_COMMANDS)
+    record = case.place(found[0], owner, 32, rate_check=settles(owner))
+    case.slots([case.msg3_slot_beats(record) for _ in range(32)])
+    case.wait_msg3(record)
+    case.end_phase()
+
+    # phase 3, a staged limit never committed, and a Msg3 that runs through a
+    # ring reset with its copy
+    case.ring_write(REG_RATE_LIMIT, RATE_STAGED.rate_limit | (RATE_STAGED.rate_shift << 16))
+    owner = drifting_user(case, 2, 18, 2300, 1500, -drift)
+    found = drift_occasion(case, [owner])
+    record = case.place(found[0], owner, 24, rate_check=settles(owner))
+    case.slots([case.msg3_slot_beats(record) for _ in range(24)])
+    case.wait_msg3(record)
+    case.end_phase()
+
+    # phase 4, staging refreshed from the active registers
+    case.read_config(RATE_RESET_CONFIG)
+    case.end_phase()
+
+    # phase 5, a Msg3 for both resets to cut
+    owner = drifting_user(case, 3, 27, -400, -5200, drift)
+    found = drift_occasion(case, [owner])
+    record = case.place(found[0], owner, 8)
+    case.slots([case.msg3_slot_beats(record) for _ in range(8)])
+    case.wait_msg3(record)
+    case.end_phase()
+    defaults = Config(rate_limit=0, rate_shift=3)
+    case.model_reset(defaults)
+
+    # phase 6, reset values everywhere, so the rate of a drifting Msg3 stays 0.
+    # Only REPS, LOOP and the CELL registers are written before the commit, so
+    # that the active RATE_LIMIT is the reset value of staging.
+    case.read_config(defaults)
+    settings = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=14, rate_limit=0, rate_shift=3)
+    for register in (REG_REPS, REG_LOOP) + REG_CELL:
+        case.ring_write(register, settings.registers()[register])
+    case.op(OP_COMMIT)
+    case.model_reset_config(settings)
+    owner = drifting_user(case, 0, 44, 1200, 2200, drift)
+    found = drift_occasion(case, [owner])
+    record = case.place(found[0], owner, 12, rate_check=(0, 0))
+    case.slots([case.msg3_slot_beats(record) for _ in range(12)])
+    case.wait_msg3(record)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.end_phase()
+    return case
+
+
+def build_rate_shift():
+    case = Case("rate_shift", 1515, rate_tracking=True)
+    config = Config(cells=TEST_CELLS, threshold=0, loop_shift=1, demap_shift=14, pilot_threshold=0, expiry=0,
+                    rate_limit=0x7FFF, rate_shift=0)
+    case.configure(config, clear_stats=True)
+    case.op(OP_LLR_READY, READY_HIGH)
+    case.op(OP_RPT_READY, READY_HIGH)
+
+    # an all-zero occasion fills the table with sixteen placeable entries
+    zeros = zero_occasion(case, 0)
+    expect_candidates(case, zeros, [(0, k) for k in range(TABLE_ENTRIES)])
+
+    # one drifting Msg3 at every shift field, 9 to 15 acting as 8
+    for shift in range(16):
+        config = replace(config, rate_shift=shift)
+        set_rate_limit(case, config)
+        user = drifting_user(case, 0, 0, 0, 0, 6.0 if shift % 2 else -6.0)
+        record = case.place(zeros[shift], user, 7)
+        case.slots([case.msg3_slot_beats(record) for _ in range(7)], PACE_BURST)
+        case.wait_msg3(record)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.end_phase()
+    return case
+
+
+def build_rate_pilots():
+    case = Case("rate_pilots", 1616, rate_tracking=True)
+    config = rate_config(0x7FFF, 3)
+    case.configure(config, clear_stats=True)
+    case.op(OP_LLR_READY, READY_HIGH)
+    case.op(OP_RPT_READY, READY_HIGH)
+
+    # four carriers' pilots back to back, each with its own drift
+    drifts = (RATE_DRIFT, -RATE_DRIFT, 4.0, -7.5)
+    users = [drifting_user(case, c, (6, 16, 28, 39)[c], 1500 - 900 * c, 2000 * c - 3500, drifts[c]) for c in range(CARRIERS)]
+    found = drift_occasion(case, users)
+    records = [case.place(found[c], users[c], 16, rate_check=settles(users[c])) for c in range(CARRIERS)]
+    case.slots([slot_block(case, [(c, records[c]) for c in range(CARRIERS)]) for _ in range(16)], PACE_BURST)
+    for record in records:
+        case.wait_msg3(record)
+    case.op(OP_LOOP_BOUND, 24)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.op(OP_FIGURES, 0)
+    case.end_phase()
+    return case
+
+
+# Idle stretches between the slots of one Msg3, in core cycles
+RATE_GAPS = (700, 6000, 1500, 20000, 800, 9000, 2500, 700, 30000, 700, 3000, 700, 12000, 700, 700, 1500)
+
+
+def build_rate_gap():
+    case = Case("rate_gap", 1717, rate_tracking=True)
+    config = rate_config(0x7FFF, 3)
+    case.configure(config, clear_stats=True)
+    case.op(OP_LLR_READY, READY_RANDOM)
+    case.op(OP_RPT_READY, READY_HIGH)
+    user = drifting_user(case, 2, 31, -2500, 5200, RATE_DRIFT)
+    found = drift_occasion(case, [user])
+
+    # the slots of a drifting Msg3 with idle stretches of different lengths
+    record = case.place(found[0], user, len(RATE_GAPS), rate_check=settles(user))
+    for gap in RATE_GAPS:
+        case.slots([case.msg3_slot_beats(record)], PACE_BURST, spacing=gap)
+    case.wait_msg3(record)
+    case.op(OP_WAIT_QUIET, 1000)
+    case.end_phase()
+    return case
+
+# ------------------------------------------------------------------------------
 # Rate tracking check
 # ------------------------------------------------------------------------------
 
@@ -2715,6 +2997,8 @@
 
 BUILDERS = (build_workload, build_reset_traffic, build_reset_short, build_reset_commit, build_reset_defaults,
             build_backpressure, build_hops, build_contexts, build_pilots, build_table, build_ranges)
+RATE_BUILDERS = (build_rate_drift, build_rate_write, build_rate_reset, build_rate_shift, build_rate_pilots,
+                 build_rate_gap)
 
 
 def write_dmrs_table(folder, command):
@@ -2730,15 +3014,18 @@
     parser.add_argument("--out", default="tests/cases", help="folder for the case files")
     parser.add_argument("--only", nargs="*", help="case names to build")
     parser.add_argument("--check-rate", action="store_true", help="check the rate tracking loop and stop")
+    parser.add_argument("--rate", action="store_true", help="write the cases of the final revision")
     arguments = parser.parse_args()
+    global RATE_TRACKING
+    RATE_TRACKING = arguments.rate
     if arguments.check_rate:
         failures = check_rate_tracking() + check_rate_settling()
         return 1 if failures else 0
     folder = Path(arguments.out)
     folder.mkdir(parents=True, exist_ok=True)
-    command = "python3 model/rach_model.py"
+    command = "python3 model/rach_model.py" + (" --rate" if arguments.rate else "")
     write_dmrs_table(folder, command)
-    for builder in BUILDERS:
+    for builder in BUILDERS + (RATE_BUILDERS if arguments.rate else ()):
         name = builder.__name__[len("build_"):]
         if arguments.only and name not in arguments.only:
             continue
