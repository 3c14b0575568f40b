--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -22,6 +22,7 @@
 FRAMES_PER_BURST = 3
 WORD_MIN = -32768
 WORD_MAX = 32767
+REVISION = 1
 
 Frame = namedtuple("Frame", "number samples shift")
 Candidate = namedtuple(
@@ -190,11 +191,36 @@
 class CandidateList:
 
     def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """A core reset empties the copy, which counts as a new list."""
         self.entries = []
+        self.new = True
+        self.missed = False
 
     def clear(self):
         self.entries = []
 
+    def handoff(self):
+        self.missed = self.missed or self.new
+        self.new = True
+
+    def status(self):
+        """Return CAND_STATUS, MISSED in bit 1 and NEW in bit 0."""
+        return int(self.missed) << 1 | int(self.new)
+
+    def write_status(self, value, handoff=False):
+        """Write CAND_STATUS. A handoff at the same edge wins over the clear."""
+        new = self.new
+        if value & 1:
+            self.new = False
+        if value & 2:
+            self.missed = False
+        if handoff:
+            self.missed = self.missed or new
+            self.new = True
+
     def insert(self, candidate):
         self.entries.append(candidate)
         self.entries.sort(key=lambda entry: (-entry.score, entry.hypothesis))
@@ -240,6 +266,7 @@
     for hypothesis in range(HYPOTHESES):
         candidates.insert(run_hypothesis(
             held, forward_exponent, frame.number, spectra, doppler_register, hypothesis))
+    candidates.handoff()
     return candidates
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -87,6 +87,29 @@
     assert words[1:4] == [0, 0, 0]
 
 
+def test_candidate_status():
+    candidates = model.CandidateList()
+    assert candidates.status() == 1
+    candidates.write_status(1)
+    assert candidates.status() == 0
+    candidates.handoff()
+    assert candidates.status() == 1
+    candidates.handoff()
+    assert candidates.status() == 3
+    candidates.write_status(2)
+    assert candidates.status() == 1
+
+    # a handoff wins over a clear at the same edge, and NEW was still set
+    candidates.write_status(1, handoff=True)
+    assert candidates.status() == 3
+
+    # a core reset replaces the list
+    candidates.reset()
+    assert candidates.status() == 1
+    assert candidates.registers() == [0] * 16
+    assert model.REVISION == 1
+
+
 @pytest.mark.parametrize("length, frames", [
     (100, 0), (255, 0), (256, 1), (300, 1), (383, 1), (384, 2), (511, 2), (512, 3), (600, 3)])
 def test_frames_formed_by_burst_length(length, frames):
