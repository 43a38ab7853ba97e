--- a/model/qex_model.py	2026-12-26 16:17:56.602795604 +0000
+++ b/model/qex_model.py	2026-12-26 16:28:11.599337292 +0000
@@ -119,6 +119,28 @@
         | ((version & 0x3FFF) << 25) | (detail & 0x1FFFFFF)
 
 
+# READY AND INTERRUPT
+
+def ready_next(ready, reset_before, reset, start_taken, clearing, clearing_next):
+    """READY after one core edge. reset is a core reset taken in the cycle that
+    the edge ends, reset_before the same for the cycle before, and clearing and
+    clearing_next are CLEARING before and after the edge."""
+    if reset or start_taken:
+        return 0
+    sweep_ends = clearing and not clearing_next
+    reset_ends = reset_before and not clearing
+    return 1 if sweep_ends or reset_ends else ready
+
+
+def irq_status(errlog_level, limit_done, idle, overflow, ready):
+    return (ready << 3) | (overflow << 2) | ((limit_done & idle) << 1) | (1 if errlog_level else 0)
+
+
+def irq_next(status, enable):
+    """The irq register's value after the next control edge, out of control reset."""
+    return 1 if status & enable & 0xF else 0
+
+
 # VECTOR FILES
 
 class Rng:
@@ -256,6 +278,25 @@
     return len(cases), words
 
 
+def ready_vectors(rng):
+    cases = []
+    for bits in range(64):
+        cases.append(tuple((bits >> i) & 1 for i in range(6))
+                     + (rng.below(17), rng.below(2), rng.below(2), rng.below(2), rng.below(16)))
+    one_bit = [(0, 1, 0, 0, 0), (0, 0, 1, 1, 0), (0, 0, 0, 0, 1), (1, 0, 0, 0, 0)]
+    for bit, (ready, level, limit_done, idle, overflow) in enumerate(one_bit):
+        for enable in (1 << bit, 0xF ^ (1 << bit)):
+            cases.append((ready, 0, 0, 0, 0, 0, level, limit_done, idle, overflow, enable))
+    words = []
+    for ready, reset_before, reset, start, clearing, clearing_next, level, limit_done, idle, overflow, enable in cases:
+        status = irq_status(level, limit_done, idle, overflow, ready)
+        words += [ready, reset_before, reset, start, clearing, clearing_next,
+                  level, limit_done, idle, overflow, enable,
+                  ready_next(ready, reset_before, reset, start, clearing, clearing_next),
+                  status, irq_next(status, enable)]
+    return len(cases), words
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the vector files that the testbench checks its own functions against.")
     parser.add_argument("--out", default="tests/cases", help="folder of the vector files")
@@ -268,7 +309,8 @@
                         ("sq_entries", sq_vectors), ("cq_entries", cq_vectors),
                         ("signatures", signature_vectors),
                         ("records", record_vectors),
-                        ("dealloc_read", dealloc_read_vectors)):
+                        ("dealloc_read", dealloc_read_vectors),
+                        ("ready", ready_vectors)):
         cases, words = build(rng)
         write_words(os.path.join(args.out, name + ".hex"), cases, words)
 
