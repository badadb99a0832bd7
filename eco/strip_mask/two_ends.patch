diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1189,11 +1189,73 @@
                         earliest=stream.start + 100 + cycle)
         stream.close()
 
+    # End markers one a beat, behind an event that holds one SRAM half
+    two_ends(stream, rng)
+
     segment = Segment(beats=stream.beats)
     check_parts(segment, [part for part in stream.parts if part.faults])
     return [segment]
 
 
+def two_ends(stream, rng, one_beat=False):
+    """End markers met by an ended event in one SRAM half, one a beat.
+
+    With one_beat, the end markers that follow each other share one beat, as
+    the interface forbids, so that one beat closes two or three events and the
+    last of them waits for two slots.
+    """
+    threshold = Config().threshold
+    first_beat = len(stream.beats)
+
+    def seed(strip, phi=None):
+        return Cluster(rng.randint(threshold + 1, 600), rng.randrange(4096) if phi is None else phi,
+                       rng.randrange(512), strip)
+
+    # Sixteen seeds among 64 clusters, then two one-seed events right behind
+    stream.part("two ends behind sixteen seeds", [], length=400)
+    clusters = [seed(rng.randrange(STRIPS)) for _ in range(16)]
+    clusters += [Cluster(rng.randint(1, threshold), rng.randrange(4096), rng.randrange(512),
+                         rng.randrange(STRIPS)) for _ in range(48)]
+    strips = sorted_strips(clusters)
+    assert seed_count(strips, Config()) == 16
+    packer = Stream(rng)
+    packer.clusters(strips)
+    packer.word(stream.tag())
+    packer.flush()
+    near = cluster_word(Cluster(500, 1000, 100, 0))
+    far = cluster_word(Cluster(500, 3000, 100, 1))
+    ends = [stream.tag(), stream.tag()]
+    if one_beat:
+        closing = [[near, ends[0], far, ends[1]]]
+    else:
+        closing = [[near, ends[0], far], [ends[1]]]
+    stream.send(*[beat.words for beat in packer.beats], *closing)
+    stream.close()
+
+    # Events of three, one and no seeds right behind one of four
+    stream.part("three, one, none behind four", [], length=400)
+    ends = [stream.tag() for _ in range(4)]
+    beats = [[cluster_word(seed(strip)) for strip in range(4)],
+             [ends[0]] + [cluster_word(seed(strip)) for strip in range(4, 7)]]
+    if one_beat:
+        beats.append([ends[1], cluster_word(seed(7)), ends[2], ends[3]])
+    else:
+        beats += [[ends[1], cluster_word(seed(7))], [ends[2]], [ends[3]]]
+    stream.send(*beats)
+    stream.close()
+
+    most = max(sum(word_kind(word) == KIND_END for word in beat.words)
+               for beat in stream.beats[first_beat:])
+    assert most == (3 if one_beat else 1)
+
+
+def two_ends_one_beat(rng):
+    """The last two parts of the mask run with their end markers in one beat."""
+    stream = MaskStream(rng)
+    two_ends(stream, rng, one_beat=True)
+    return [Segment(beats=stream.beats)]
+
+
 def mask_reset(rng):
     """Resets while masked events arrive: the mask is 0 from the first beat after each."""
     segments = []
@@ -1261,6 +1323,7 @@
     "back_to_back": back_to_back,
     "mask": mask,
     "mask_reset": mask_reset,
+    "two_ends_one_beat": two_ends_one_beat,
 }
 
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -70,11 +70,13 @@
                  and 511, and the largest energy and weighted sums
 ``short``        one-beat events of three clusters offered in consecutive
                  cycles, small events right after full ones, and beats with
-                 two end markers at every pair of positions on an idle input
+                 two to four end markers on an idle input, which the
+                 interface forbids but the block must still handle
 ``back_to_back`` full events with sixteen seeds, new heads in every event, and
                  unpicked heads next to the last seed in beat 0
 ``mask``         strip mask writes in named parts, each started at a cycle of
-                 its own (see below)
+                 its own, then two parts of end markers one a beat (see
+                 below)
 ``mask_reset``   resets of 1 and 7 cycles while masked events arrive, each met
                  by an open event and four mask writes 0 to 3 cycles before it,
                  then a first beat that holds every strip, and a mask write in
@@ -145,8 +147,23 @@
 admission                       three one-beat events in consecutive cycles,
                                 with their strip masked and not, so that the
                                 masked events end their slots after the pick
+two ends behind sixteen seeds   a sixteen-seed event, then ``[cluster, end,
+                                cluster, idle]`` and ``[end, idle, idle,
+                                idle]`` at once, so that the second end
+                                marker waits while both halves hold ended
+                                events
+three, one, none behind four    a four-seed event, then events of three, one
+                                and no seeds back to back, each end marker in
+                                a beat of its own
 =============================== ===============================================
 
+The last two parts hold no mask write. The cases also hold
+``two_ends_one_beat``, which no run names: the same two parts with the end
+markers that follow each other in one beat, as the interface forbids. Its
+second event of the first part leaves 200 cycles after its end marker, and CI
+runs it through ``tools/bench_case.sh`` and requires the bench to fail it with
+``latency 200 cycles for tag 03``.
+
 Figures
 =======
 
