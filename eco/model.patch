diff -ru a/model/mar_model.py b/model/mar_model.py
--- a/model/mar_model.py
+++ b/model/mar_model.py
@@ -179,6 +179,7 @@
     else:
         count = max(count - 2, 0)
     state["lock_count"] = count
+    lock_word_written(bank, user, count, True)
     locked = 1 if count >= 8 else 0
 
     reference = bank["reference"]
@@ -190,6 +191,21 @@
     return update, command, symbol
 
 
+# LOCK STATUS
+
+LOCK_LOST = 1 << 4
+
+
+def lock_word_written(bank, user, count, by_loop):
+    # LOCKED follows bit 3 of every lock word written. Only a loop write-back
+    # that takes L from 8 or 9 below 8 sets LOCK_LOST.
+    was_locked = (bank["locked"] >> user) & 1
+    now_locked = (count >> 3) & 1
+    if by_loop and was_locked and not now_locked:
+        bank["lock_lost"] = 1
+    bank["locked"] = (bank["locked"] & ~(1 << user)) | (now_locked << user)
+
+
 # REGISTER MAP
 
 def new_bank():
@@ -202,6 +218,8 @@
         "adapt_step": 0,
         "track_enable": 0,
         "weight_set": 0,
+        "locked": 0,
+        "lock_lost": 0,
         "frame": 0,
         "weights": np.zeros((USERS, WEIGHT_SETS, ELEMENTS, 2), dtype=np.int64),
         "loop": [{"carrier_integrator": 0, "code_integrator": 0, "lock_count": 0} for _ in range(USERS)],
@@ -297,6 +315,9 @@
     data &= MASK_32
     if addr == 0x001:
         bank["run"] = data & 1
+    elif addr == 0x002:
+        if data & LOCK_LOST:
+            bank["lock_lost"] = 0
     elif addr == 0x003:
         bank["loop_gains"] = data & 0x1F1F1F1F
     elif addr == 0x004:
@@ -319,6 +340,7 @@
             state["code_integrator"] = wrap(data, 32)
         elif r == 2:
             state["lock_count"] = data & 15
+            lock_word_written(bank, user, data & 15, False)
     elif 0x200 <= addr < 0x400:
         partition, local, r = decode_user(addr, 0x200, 128, 16)
         if local < USERS_PER_PARTITION:
@@ -338,7 +360,7 @@
     if addr == 0x001:
         return bank["run"]
     if addr == 0x002:
-        return bank["run"] << 8
+        return (bank["run"] << 8) | (LOCK_LOST if bank["lock_lost"] else 0)
     if addr == 0x003:
         return bank["loop_gains"]
     if addr == 0x004:
@@ -351,6 +373,8 @@
         return bank["track_enable"]
     if addr == 0x008:
         return bank["weight_set"]
+    if addr == 0x00B:
+        return bank["locked"]
     if 0x100 <= addr < 0x100 + 8 * USERS:
         user, r = divmod(addr - 0x100, 8)
         state = bank["loop"][user]
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -157,6 +157,108 @@
           " ".join("user %d %.2f" % item for item in sorted(ratios.items())))
 
 
+# LOCK STATUS
+
+PASSING = (4000, 100, 0, 0, 0, 0)
+FAILING = (0, 100, 0, 0, 0, 0)
+
+
+def lock_status(bank):
+    return model.register_read(bank, 0x00B), (model.register_read(bank, 0x002) >> 4) & 1
+
+
+def test_lock_status():
+    # Each step is a loop dump that passes or fails the lock test, a lock word
+    # write, or a write to STATUS or LOCKED, with LOCKED and LOCK_LOST after it.
+    user = 13
+    bank = model.new_bank()
+    model.register_write(bank, 0x005, 1000)
+    steps = [
+        ("write", 6, 0x0000, 0),
+        ("pass", None, 0x0000, 0),
+        ("pass", None, 1 << user, 0),
+        ("pass", None, 1 << user, 0),
+        ("fail", None, 0x0000, 1),
+        ("status", 0x0F, 0x0000, 1),
+        ("status", 0x10, 0x0000, 0),
+        ("write", 0xFFFFFFF7, 0x0000, 0),
+        ("write", 8, 1 << user, 0),
+        ("write", 7, 0x0000, 0),
+        ("write", 9, 1 << user, 0),
+        ("write", 0, 0x0000, 0),
+        ("write", 10, 1 << user, 0),
+        ("fail", None, 1 << user, 0),
+        ("fail", None, 0x0000, 1),
+        ("fail", None, 0x0000, 1),
+        ("status", 0x10, 0x0000, 0),
+        ("fail", None, 0x0000, 0),
+        ("write", 15, 1 << user, 0),
+        ("locked", 0xFFFFFFFF, 1 << user, 0),
+        ("locked", 0, 1 << user, 0),
+    ]
+    seen = []
+    flags = []
+    for kind, data, _, _ in steps:
+        if kind == "write":
+            model.register_write(bank, 0x100 + 8 * user + 2, data)
+        elif kind == "status":
+            model.register_write(bank, 0x002, data)
+        elif kind == "locked":
+            model.register_write(bank, 0x00B, data)
+        else:
+            _, _, symbol = model.loop_update(bank, user, PASSING if kind == "pass" else FAILING)
+            flags.append((symbol >> 31, (model.register_read(bank, 0x00B) >> user) & 1))
+        seen.append(lock_status(bank))
+    expected = [(locked, lost) for _, _, locked, lost in steps]
+    check("lock status steps", seen == expected,
+          " ".join("%d:%04x/%d" % (index, locked, lost) for index, (locked, lost) in enumerate(seen)
+                   if (locked, lost) != expected[index]))
+    check("symbol lock flag equals LOCKED", all(flag == bit for flag, bit in flags), str(flags))
+
+    # The lock word is written back whether or not the user tracks.
+    model.register_write(bank, 0x007, 0)
+    model.register_write(bank, 0x100 + 8 * 2 + 2, 9)
+    model.loop_update(bank, 2, FAILING)
+    check("loss without TRACK_ENABLE", lock_status(bank) == (1 << user, 1), "%04x %d" % lock_status(bank))
+    fresh = model.new_bank()
+    check("reset lock status", lock_status(fresh) == (0, 0))
+
+
+# LOCK STATUS OF THE WORKLOAD CASE
+
+def read_hex(path):
+    with open(path) as handle:
+        return [int(line, 16) for line in handle if line.strip()]
+
+
+def test_case_lock_status():
+    # The bench takes LOCK_LOST from a fall of a user's lock flag in the
+    # case's symbols and LOCKED from each user's last flag. The model's own
+    # lock status after the case must agree, and with L >= 8 in reads.hex.
+    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "workload")
+    meta = read_hex(os.path.join(folder, "meta.hex"))
+    bank = model.new_bank()
+    for word in read_hex(os.path.join(folder, "setup.hex")):
+        model.register_write(bank, word >> 32, word & model.MASK_32)
+    samples = read_hex(os.path.join(folder, "samples.hex"))
+    zero = np.zeros((model.ELEMENTS, 2), dtype=np.int64)
+    for frame in range(meta[4]):
+        model.run_frame(bank, model.unpack_sample(samples[frame]) if frame < len(samples) else zero)
+    symbols = read_hex(os.path.join(folder, "symbols.hex"))
+    flag = [0] * model.USERS
+    fell = 0
+    for symbol in symbols:
+        user = (symbol >> 24) & 31
+        fell |= flag[user] and not symbol >> 31
+        flag[user] = symbol >> 31
+    locked = sum(bit << user for user, bit in enumerate(flag))
+    counts = {(word >> 32) - 0x102: word & 15 for word in read_hex(os.path.join(folder, "reads.hex"))
+              if (word >> 32) >= 0x100 and (word >> 32) % 8 == 2}
+    from_reads = sum((count >= 8) << (offset // 8) for offset, count in counts.items())
+    check("workload lock status from its symbols", lock_status(bank) == (locked, int(fell)) and from_reads == locked,
+          "model %04x/%d, symbols %04x/%d, reads %04x" % (lock_status(bank) + (locked, int(fell), from_reads)))
+
+
 def main():
     test_gold_code()
     test_sine_table()
@@ -166,6 +268,8 @@
     test_writer_timing()
     test_rate_timing()
     test_adaptation()
+    test_lock_status()
+    test_case_lock_status()
     print("%d passed, %d failed" % (len(passes), len(failures)))
     return 1 if failures else 0
 
