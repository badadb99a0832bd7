"""Checks of the reference model against hand-worked cases."""

import unittest

from abelia_sc import (Cluster, Config, Event, Supercluster, StripWriter, cluster_word,
                       config_word, end_word, idle_word, output_words, pick_seeds,
                       road_address, road_data, rounded_quotient, superclusters)


def event_of(clusters, config=None, tag=0):
    strips = [[] for _ in range(8)]
    for cluster in clusters:
        strips[cluster.strip].append(cluster)
    return Event(strips=strips, dropped=False, tag=tag, config=config or Config())


class WorkedExample(unittest.TestCase):

    def test_one_seed(self):
        # The threshold is raised to 80 so that only the first cluster is a seed.
        config = Config()
        config.threshold = 80
        seed = Cluster(et=400, phi=1000, eta=100, strip=2)
        outside = Cluster(et=40, phi=1020, eta=105, strip=3)
        claimed = Cluster(et=80, phi=990, eta=95, strip=4)
        results = superclusters(event_of([seed, outside, claimed], config, tag=7))

        self.assertEqual(len(results), 1)
        result = results[0]
        self.assertEqual((result.energy, result.phi, result.sign, result.rank), (480, 998, 1, 0))
        self.assertEqual((result.eta, result.strip, result.last, result.tag), (100, 2, 1, 7))

    def test_reset_threshold(self):
        # At the reset threshold both satellites are seeds, so nothing is claimed.
        seed = Cluster(et=400, phi=1000, eta=100, strip=2)
        outside = Cluster(et=40, phi=1020, eta=105, strip=3)
        claimed = Cluster(et=80, phi=990, eta=95, strip=4)
        results = superclusters(event_of([seed, outside, claimed]))

        self.assertEqual([(r.energy, r.phi, r.sign, r.strip) for r in results],
                         [(400, 1000, 0, 2), (80, 990, 0, 4), (40, 1020, 0, 3)])


class Rounding(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(rounded_quotient(5, 2), 3)
        self.assertEqual(rounded_quotient(-5, 2), -3)
        self.assertEqual(rounded_quotient(-800, 480), -2)
        self.assertEqual(rounded_quotient(7, 3), 2)
        self.assertEqual(rounded_quotient(0, 9), 0)


class Picking(unittest.TestCase):

    def test_tie_goes_to_lower_strip(self):
        strips = [[] for _ in range(8)]
        strips[5] = [Cluster(100, 0, 0, 5)]
        strips[2] = [Cluster(100, 0, 0, 2)]
        self.assertEqual(pick_seeds(strips, 20), [(2, 0), (5, 0)])

    def test_threshold_is_strict(self):
        strips = [[] for _ in range(8)]
        strips[0] = [Cluster(21, 0, 0, 0), Cluster(20, 0, 0, 0)]
        self.assertEqual(pick_seeds(strips, 20), [(0, 0)])

    def test_unsorted_strip_stops_early(self):
        strips = [[] for _ in range(8)]
        strips[1] = [Cluster(10, 0, 0, 1), Cluster(900, 0, 0, 1)]
        self.assertEqual(pick_seeds(strips, 20), [])


class Stream(unittest.TestCase):

    def test_configuration_applies_from_next_end_marker(self):
        cluster = cluster_word(Cluster(30, 2000, 200, 0))
        beats = [[cluster, end_word(1), config_word(0x00, 40), idle_word()],
                 [cluster, end_word(2), idle_word(), idle_word()]]
        events = output_words(beats)
        self.assertEqual(Supercluster(energy=30, phi=2000, eta=200, last=1, tag=1).word(),
                         events[0][0])
        self.assertEqual(Supercluster(empty=1, last=1, tag=2).word(), events[1][0])

    def test_drops(self):
        writer = StripWriter()
        same_strip = cluster_word(Cluster(50, 10, 10, 3))
        writer.beat([same_strip, same_strip, idle_word(), end_word(0)])
        self.assertTrue(writer.events[0].dropped)
        self.assertEqual(len(writer.events[0].strips[3]), 1)

        for _ in range(33):
            writer.beat([same_strip])
        writer.beat([end_word(1)])
        self.assertTrue(writer.events[1].dropped)
        self.assertEqual(len(writer.events[1].strips[3]), 32)

    def test_road_entry_write(self):
        config = Config()
        config.write(road_address(7, 0), road_data(3, 200))
        self.assertEqual(config.road[7][0], (3, 200))
        config.write(0x3F, 0xFFFF)
        self.assertEqual(config.threshold, 20)


if __name__ == "__main__":
    unittest.main()
