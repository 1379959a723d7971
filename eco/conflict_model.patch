--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -27,7 +27,7 @@
 BARRIER_NONE = 0
 BARRIER_DRAIN = 1      # drain the block, apply the phase's writes, release both streams together
 BARRIER_SWAP = 2       # rewrite an idle set while the other set is held in flight
-BARRIER_RESTART = 3    # the streams resume here after a reset that the test makes
+BARRIER_RESTART = 3    # the streams stop here and resume after a reset or by timed steps of the test
 
 LATENCY_SINGLE = 1
 LATENCY_BIDIRECTIONAL = 2
@@ -501,6 +501,16 @@
     case.mbs[-3].in_header = False
     for step in range(4):
         case.add(60, 5, forward=True, set_index=step % 2, picture_start=step == 0, pictures=(0, 0))
+
+    # intra macroblocks that the test pairs one at a time against timed register accesses, then a
+    # header without coefficients, so that SEQUENCE_MISMATCH is set again at the end
+    timed = len(case.mbs)
+    for set_index in (0, 1):
+        for step in range(14):
+            case.add(10 + step, 6, intra=True, field_dct=step % 2 == 1, set_index=set_index)
+    case.add(30, 6, intra=True, in_coefficients=False)
+    case.add(31, 6, intra=True)
+    case.mbs[timed].barrier = BARRIER_RESTART
     return case.finish()
 
 
