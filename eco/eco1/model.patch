--- a/model/mfec_model.py
+++ b/model/mfec_model.py
@@ -279,7 +279,8 @@
     def __init__(self, quiet_frames=QUIET_FRAMES):
         self.quiet_frames = quiet_frames
         self.counters = dict.fromkeys(
-            ["frames_live", "frames_replay", "frames_resend", "acks", "naks", "msg_dropped"], 0)
+            ["frames_live", "frames_replay", "frames_resend", "acks", "naks", "msg_dropped",
+             "nak_duplicate"], 0)
         self.restart()
 
     def restart(self):
@@ -309,9 +310,16 @@
         self.count_event("acks")
         return True
 
+    # A NAK taken at a decision edge is checked against the queue from before that edge, so it
+    # is modelled as a NAK just ahead of the decision. An entry in the queue whose frame is still
+    # in the window is never an acknowledged one.
     def nak(self, sequence):
-        if not self.unacknowledged(sequence) or sequence in self.queue:
+        if not self.unacknowledged(sequence):
+            self.count_event("msg_dropped")
+            return False
+        if sequence in self.queue:
             self.count_event("msg_dropped")
+            self.count_event("nak_duplicate")
             return False
         if len(self.queue) >= QUEUE_DEPTH:
             raise RuntimeError("replay queue overflow")
--- a/model/test_mfec_model.py
+++ b/model/test_mfec_model.py
@@ -226,6 +226,7 @@
             scheduler.nak(sequence)
         self.assertEqual(scheduler.counters["naks"], 2)
         self.assertEqual(scheduler.counters["msg_dropped"], 2)
+        self.assertEqual(scheduler.counters["nak_duplicate"], 2)
         self.assertTrue(scheduler.ack(3))
         self.assertTrue(scheduler.nak(5))
         self.assertEqual(scheduler.status()["queue"], 3)
@@ -296,6 +297,7 @@
         slots = scheduler.run(events)
         self.assertEqual(slots, [("quiet", None)] * 20 + [("live", 0)])
         self.assertEqual(scheduler.counters["msg_dropped"], 40)
+        self.assertEqual(scheduler.counters["nak_duplicate"], 0)
 
         slots = scheduler.run(["decide", "decide", ("nak", 1), "restart"])
         self.assertEqual(slots, [("live", 1), ("live", 2)])
@@ -306,6 +308,69 @@
         self.assertEqual(scheduler.counters["frames_live"], 1)
 
 
+class DuplicateNakTest(unittest.TestCase):
+
+    def counts(self, scheduler):
+        return tuple(scheduler.counters[name] for name in ("naks", "msg_dropped", "nak_duplicate"))
+
+    def test_repeats_before_the_decision(self):
+        scheduler = live_scheduler(10)
+        self.assertTrue(scheduler.nak(4))
+        self.assertFalse(scheduler.nak(4))
+        self.assertEqual(self.counts(scheduler), (1, 1, 1))
+        self.assertTrue(scheduler.nak(6))
+        self.assertFalse(scheduler.nak(6))
+        self.assertFalse(scheduler.nak(4))
+        self.assertEqual(self.counts(scheduler), (2, 3, 3))
+        self.assertEqual(scheduler.decide(), ("replay", 4))
+        self.assertFalse(scheduler.nak(6))
+        self.assertEqual(self.counts(scheduler), (2, 4, 4))
+
+    def test_nak_at_the_decision_that_takes_its_entry(self):
+        scheduler = live_scheduler(10)
+        scheduler.nak(4)
+        self.assertFalse(scheduler.nak(4))
+        self.assertEqual(scheduler.decide(), ("replay", 4))
+        self.assertEqual(self.counts(scheduler), (1, 1, 1))
+        self.assertEqual(scheduler.decide(), ("live", 10))
+
+    def test_nak_after_the_replay_decision(self):
+        scheduler = live_scheduler(10)
+        scheduler.nak(4)
+        self.assertEqual(scheduler.decide(), ("replay", 4))
+        self.assertTrue(scheduler.nak(4))
+        self.assertEqual(self.counts(scheduler), (2, 0, 0))
+        self.assertEqual(scheduler.decide(), ("replay", 4))
+
+    def test_other_drops_not_counted(self):
+        scheduler = model.ReplayScheduler(quiet_frames=2)
+        self.assertFalse(scheduler.nak(0))
+        self.assertFalse(scheduler.nak(0))
+        self.assertEqual(scheduler.run(["decide"] * 2 + ["decide"] * 10)[-1], ("live", 9))
+
+        # outside the window, and an acknowledged entry still in the queue
+        self.assertFalse(scheduler.nak(10))
+        self.assertTrue(scheduler.nak(3))
+        self.assertTrue(scheduler.nak(2))
+        self.assertTrue(scheduler.ack(2))
+        self.assertEqual(scheduler.decide(), ("replay", 3))
+        self.assertEqual(scheduler.status()["queue"], 1)
+        self.assertFalse(scheduler.nak(2))
+        self.assertFalse(scheduler.ack(2))
+        self.assertEqual(self.counts(scheduler), (2, 5, 0))
+
+    def test_saturation_and_restart(self):
+        scheduler = live_scheduler(4)
+        scheduler.counters["nak_duplicate"] = 0xFFFD
+        scheduler.nak(1)
+        for _ in range(4):
+            self.assertFalse(scheduler.nak(1))
+        self.assertEqual(scheduler.counters["nak_duplicate"], 0xFFFF)
+        self.assertEqual(scheduler.counters["msg_dropped"], 4)
+        scheduler.restart()
+        self.assertEqual(scheduler.counters["nak_duplicate"], 0)
+
+
 class TransmitterTest(unittest.TestCase):
 
     def test_replay_is_identical(self):
