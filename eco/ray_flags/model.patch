--- a/model/bde_model.py
+++ b/model/bde_model.py
@@ -248,3 +248,12 @@
     mask = (1 << COEF_BITS) - 1
     start = ray["next_start"]
     return (start[0] & mask) | ((start[1] & mask) << 20) | ((start[2] & mask) << 40)
+
+
+# RAY FLAGS REGISTER
+
+def ray_flags_count(register, beat0):
+    """RAY_FLAGS after the transfer of one ray's beat 0: failed rays in 15:0, saturated rays in 31:16."""
+    failed = min(0xFFFF, (register & 0xFFFF) + ((beat0 >> 60) & 1))
+    saturated = min(0xFFFF, (register >> 16) + ((beat0 >> 62) & 1))
+    return (saturated << 16) | failed
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -176,6 +176,21 @@
         write_hex(prefix + ".cal.hex", words, 8)
         write_hex(prefix + ".frames.hex", [c for frame in self.frames for counts in frame for c in counts], 4)
         write_hex(prefix + ".expect.hex", [(b1 << 64) | b0 for row in self.results for _, (b0, b1) in row], 32)
+        write_hex(prefix + ".flags.hex", self.leading_flags(), 8)
+
+    def leading_flags(self):
+        # RAY_FLAGS after the rays of the pixels 0 to n - 1 of each view, where
+        # every one of them is a checked pixel; the first word is n.
+        leading = 0
+        while leading < len(self.pixels) and self.pixels[leading] == leading:
+            leading += 1
+        words = [leading]
+        for row in self.results:
+            register = 0
+            for _, (beat0, _) in row[:leading]:
+                register = bde.ray_flags_count(register, beat0)
+            words.append(register)
+        return words
 
     def summary(self):
         lines = []
@@ -220,6 +235,10 @@
     counts = {0: [0, 0, 0, 0], 1: [COUNT_MAX, 9000, 11000, 12000],
               5: [COUNT_MAX] * 4, 6: [COUNT_MAX - 1] * 4, 7: [2, 0, 1, 4],
               510: [60000, 60000, 60000, 60000], 511: [3, 1, 2, 5]}
+    # A block of rays with a saturated count, known to carry the saturated
+    # flag whatever their calibration, for the clear that meets a count.
+    for pixel in range(96, 160):
+        counts[pixel] = [COUNT_MAX, 3000, 3000, 3000]
     case = Case("numeric", [0, 1, 2, 3, 4, 5, 6, 7, 510, 511], 3, basis=basis, seed=6,
                 responses=responses, counts=counts)
     lam = [expected_counts(responses[p], basis, [2.0, 0.5, 0.1]) for p in (2, 4)]
@@ -236,7 +255,7 @@
         Case("two_basis", standard, 2, two_basis=True, seed=2),
         numeric_case(),
         Case("frames", [0, 1, 510, 511], 2, seed=4),
-        Case("resets", [0, 1, 2, 3], 2, seed=5),
+        Case("resets", [0, 1, 2, 3], 2, seed=5, counts={4: [COUNT_MAX, 2000, 2000, 2000]}),
         Case("axi", [0, 1, 2, 3, 254, 255], 2, seed=3),
     ]
     for case in cases:
