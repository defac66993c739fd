import unittest

from model.harness import Scenario, check_frames, run
from model.latency import release, write_margin
from model.params import ParamSet


class LatencyTest(unittest.TestCase):
    def test_release_window(self):
        for e, offset in ((1, 16), (3, 40), (8, 200)):
            period = 32 * e
            for arrival in range(-period, 2 * period):
                rel = release(e, offset, arrival)
                early, late = write_margin(e, offset, arrival)
                self.assertGreaterEqual(early, 0)
                self.assertGreaterEqual(late, 0)
                self.assertTrue(14 <= rel.latency <= period + 13)
                if 0 <= arrival <= offset - 2:
                    self.assertEqual(rel.latency, offset + 12 - arrival)
        self.assertEqual(release(1, 16, 15).latency, 45)

    def test_model_follows_latency(self):
        # check_frames maps each decoded frame back through input_emb_start
        for arrival in ((0, 0), (14, 3), (15, 31), (20, 31)):
            with self.subTest(arrival=arrival):
                _, problems = check_frames(run(Scenario(cycles=450, arrival=arrival)))
                self.assertEqual(problems, [])

    def test_multiframe_at_pins(self):
        params = ParamSet(f=3, k=32, e=3, m=6, offset=40)
        scenario = Scenario(params=params, cycles=620, arrival=(5, 9), sync_low=((0, 380),))
        decoded, problems = check_frames(run(scenario))
        self.assertEqual(problems, [])
        for cycle in (decoded.ilas_cycle, decoded.data_cycle):
            self.assertEqual((cycle - scenario.lemc - params.offset - 12) % params.multiframe_cycles, 0)

    def test_skew_beyond_one_period_is_seen(self):
        _, problems = check_frames(run(Scenario(cycles=450, arrival=(14, 15))))
        self.assertTrue(any("different EMBs" in p for p in problems))
