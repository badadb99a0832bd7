diff -ruN a/model/abelia_sc.py b/model/abelia_sc.py
--- a/model/abelia_sc.py
+++ b/model/abelia_sc.py
@@ -16,6 +16,7 @@
 ADDRESS_EDGE_FIRST = 0x01
 ADDRESS_EDGE_LAST = 0x07
 ADDRESS_WINDOW = 0x08
+ADDRESS_STRIP_MASK = 0x0A
 ADDRESS_ROAD_FIRST = 0x40
 ADDRESS_ROAD_LAST = 0x7F
 
@@ -84,6 +85,7 @@
     threshold: int = 20
     edges: list = field(default_factory=lambda: [40, 60, 80, 120, 160, 240, 400])
     window: int = 12
+    strip_mask: int = 0
     road: list = field(default_factory=lambda: [
         [reset_road(b, d) for d in range(STRIPS)] for b in range(8)])
 
@@ -91,6 +93,7 @@
         return Config(threshold=self.threshold,
                       edges=list(self.edges),
                       window=self.window,
+                      strip_mask=self.strip_mask,
                       road=[list(row) for row in self.road])
 
     def write(self, address, data):
@@ -100,6 +103,8 @@
             self.edges[address - ADDRESS_EDGE_FIRST] = data & 0x3FFF
         elif address == ADDRESS_WINDOW:
             self.window = data & 0x1FF
+        elif address == ADDRESS_STRIP_MASK:
+            self.strip_mask = data & 0xFF
         elif ADDRESS_ROAD_FIRST <= address <= ADDRESS_ROAD_LAST:
             entry = address - ADDRESS_ROAD_FIRST
             self.road[entry // 8][entry % 8] = (data & 0xFF, data >> 8 & 0xFF)
@@ -144,13 +149,16 @@
             kind = word_kind(word)
             if kind == KIND_CLUSTER:
                 cluster = decode_cluster(word)
-                if cluster.strip in strips_in_beat:
-                    self.dropped = True
-                elif len(self.strips[cluster.strip]) >= STRIP_DEPTH:
+                collides = cluster.strip in strips_in_beat
+                strips_in_beat.add(cluster.strip)
+                # A masked word is left out of its event, yet it still takes its
+                # strip's place in the beat, so a later unmasked word there collides.
+                if self.config.strip_mask >> cluster.strip & 1:
+                    continue
+                if collides or len(self.strips[cluster.strip]) >= STRIP_DEPTH:
                     self.dropped = True
                 else:
                     self.strips[cluster.strip].append(cluster)
-                strips_in_beat.add(cluster.strip)
             elif kind == KIND_END:
                 self.events.append(Event(strips=self.strips,
                                          dropped=self.dropped,
diff -ruN a/model/test_abelia_sc.py b/model/test_abelia_sc.py
--- a/model/test_abelia_sc.py
+++ b/model/test_abelia_sc.py
@@ -3,7 +3,7 @@
 import unittest
 
 from abelia_sc import (Cluster, Config, Event, Supercluster, StripWriter, cluster_word,
-                       config_word, end_word, idle_word, output_words, pick_seeds,
+                       config_word, end_word, events_of, idle_word, output_words, pick_seeds,
                        road_address, road_data, rounded_quotient, superclusters)
 
 
@@ -102,5 +102,115 @@
         self.assertEqual(config.threshold, 20)
 
 
+class StripMask(unittest.TestCase):
+
+    def test_register(self):
+        config = Config()
+        self.assertEqual(config.strip_mask, 0)
+        config.write(0x0A, 0xA581)
+        self.assertEqual(config.strip_mask, 0x81)
+        for address in (0x09, 0x0B, 0x1A, 0x8A, 0xFF):
+            config.write(address, 0xFFFF)
+        self.assertEqual(config.strip_mask, 0x81)
+        self.assertEqual((config.threshold, config.window), (20, 12))
+        config.write(0x0A, 0xFF00)
+        self.assertEqual(config.strip_mask, 0)
+
+    def test_write_applies_to_later_words_of_its_beat(self):
+        # The beat that a one-cycle lag in the hardware would get wrong
+        beats = [[config_word(0x0A, 0x01), cluster_word(Cluster(300, 1000, 100, 0)),
+                  end_word(3), idle_word()]]
+        self.assertEqual(output_words(beats), [[Supercluster(empty=1, last=1, tag=3).word()]])
+
+        # Words ahead of the write in its beat keep the old mask
+        beats = [[cluster_word(Cluster(300, 1000, 100, 0)), config_word(0x0A, 0x03),
+                  cluster_word(Cluster(200, 2000, 100, 1)), end_word(4)]]
+        self.assertEqual(output_words(beats),
+                         [[Supercluster(energy=300, phi=1000, eta=100, last=1, tag=4).word()]])
+
+    def test_masked_word_left_out(self):
+        seed = Cluster(300, 1000, 100, 2)
+        masked = Cluster(900, 1004, 100, 3)
+        satellite = Cluster(10, 1003, 101, 3)
+        beats = [[config_word(0x0A, 0x08), cluster_word(seed), cluster_word(masked), end_word(5)]]
+        self.assertEqual(output_words(beats),
+                         [[Supercluster(energy=300, phi=1000, eta=100, strip=2, last=1,
+                                        tag=5).word()]])
+
+        # With the mask cleared the masked word would be the seed and claim nothing
+        beats = [[cluster_word(seed), cluster_word(masked), end_word(5)]]
+        self.assertEqual(output_words(beats)[0][0],
+                         Supercluster(energy=900, phi=1004, eta=100, strip=3, tag=5).word())
+
+        # A masked satellite is not claimed
+        beats = [[config_word(0x0A, 0x08), cluster_word(seed), cluster_word(satellite),
+                  end_word(6)]]
+        self.assertEqual(output_words(beats),
+                         [[Supercluster(energy=300, phi=1000, eta=100, strip=2, last=1,
+                                        tag=6).word()]])
+
+    def test_unmasked_word_collides_with_masked_word(self):
+        a = cluster_word(Cluster(300, 1000, 100, 0))
+        b = cluster_word(Cluster(200, 1100, 100, 0))
+        beats = [[config_word(0x0A, 0x01), idle_word(), idle_word(), idle_word()],
+                 [a, config_word(0x0A, 0x00), b, end_word(7)]]
+        self.assertEqual(output_words(beats),
+                         [[Supercluster(empty=1, dropped=1, last=1, tag=7).word()]])
+
+    def test_masked_word_collides_without_flag(self):
+        a = cluster_word(Cluster(300, 1000, 100, 0))
+        b = cluster_word(Cluster(200, 1100, 100, 0))
+        beats = [[a, config_word(0x0A, 0x01), b, end_word(8)]]
+        self.assertEqual(output_words(beats),
+                         [[Supercluster(energy=300, phi=1000, eta=100, last=1, tag=8).word()]])
+
+        # Two masked words of one strip in a beat flag nothing either
+        beats = [[config_word(0x0A, 0x01), a, b, end_word(9)]]
+        self.assertEqual(output_words(beats), [[Supercluster(empty=1, last=1, tag=9).word()]])
+
+    def test_masked_words_do_not_count(self):
+        word = cluster_word(Cluster(10, 500, 50, 6))
+        writer = StripWriter()
+        writer.beat([config_word(0x0A, 0x40)])
+        for _ in range(40):
+            writer.beat([word])
+        writer.beat([end_word(0)])
+        self.assertFalse(writer.events[0].dropped)
+        self.assertEqual(writer.events[0].strips[6], [])
+
+        # 20 unmasked, 20 masked and 12 unmasked fill the strip without a drop
+        for masked, count in ((0x00, 20), (0x40, 20), (0x00, 12)):
+            writer.beat([config_word(0x0A, masked)])
+            for _ in range(count):
+                writer.beat([word])
+        writer.beat([end_word(1)])
+        self.assertFalse(writer.events[1].dropped)
+        self.assertEqual(len(writer.events[1].strips[6]), 32)
+
+        # One more unmasked word is the 33rd
+        for masked, count in ((0x00, 20), (0x40, 20), (0x00, 13)):
+            writer.beat([config_word(0x0A, masked)])
+            for _ in range(count):
+                writer.beat([word])
+        writer.beat([end_word(2)])
+        self.assertTrue(writer.events[2].dropped)
+        self.assertEqual(len(writer.events[2].strips[6]), 32)
+
+    def test_every_strip_masked(self):
+        clusters = [cluster_word(Cluster(100 + strip, 300 * strip, 200, strip))
+                    for strip in range(8)]
+        beats = [[config_word(0x0A, 0xFF)] + clusters[:3], clusters[3:7],
+                 [clusters[7], clusters[7], end_word(10)]]
+        events = events_of(beats)
+        self.assertEqual(events[0].strips, [[] for _ in range(8)])
+        self.assertFalse(events[0].dropped)
+
+    def test_mask_outlives_events(self):
+        cluster = cluster_word(Cluster(300, 1000, 100, 4))
+        beats = [[config_word(0x0A, 0x10), cluster, end_word(1)], [cluster, end_word(2)]]
+        self.assertEqual(output_words(beats), [[Supercluster(empty=1, last=1, tag=1).word()],
+                                               [Supercluster(empty=1, last=1, tag=2).word()]])
+
+
 if __name__ == "__main__":
     unittest.main()
