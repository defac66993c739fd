import unittest

from model.harness import Scenario, check_frames, run
from model.latency import offset_fault, read_slack, release, write_margin
from model.params import ParamSet


class LatencyTest(unittest.TestCase):
    def test_release_window(self):
        for e, offset in ((1, 16), (3, 40), (8, 200)):
            period = 32 * e
            for arrival in range(-period, 2 * period):
                rel = release(e, offset, arrival)
                early, late = write_margin(e, offset, arrival)
                self.assertGreaterEqual(early, 0)
                # the one arrival whose first read falls on its write edge is read on the next
                # EMB's write edge instead
                on_edge = read_slack(e, offset, arrival % period) == period - 1
                self.assertEqual(late < 0, on_edge)
                self.assertTrue(13 <= rel.latency <= period + 12)
                if 0 <= arrival <= offset - 1:
                    self.assertEqual(rel.latency, offset + 12 - arrival)
        self.assertEqual(release(1, 16, 15).latency, 13)
        self.assertEqual(release(1, 16, 16).latency, 44)

    def test_offset_fault_rule(self):
        # the example of the specification: E = 1, d0 = 10, d1 = 14
        good = [r for r in range(32) if not offset_fault(1, [read_slack(1, r, 10), read_slack(1, r, 14)])]
        self.assertEqual(good, list(range(0, 10)) + list(range(15, 32)))

        # against the read window of both lanes for one EMB, at every skew the rule can judge
        for e in (1, 3):
            period = 32 * e
            for d0 in range(period):
                for skew in range(-16 * e + 1, 16 * e + 1):
                    d1 = d0 + skew
                    for r in range(period):
                        same_emb = any(all(d + 1 <= r + n * period <= d + period - 1 for d in (d0, d1))
                                       for n in range(-1, 3))
                        slacks = [read_slack(e, r, d % period) for d in (d0, d1)]
                        self.assertEqual(offset_fault(e, slacks), not same_emb, (e, d0, d1, r))

    def test_model_follows_latency(self):
        # check_frames maps each decoded frame back through input_emb_start
        for arrival in ((0, 0), (14, 3), (15, 15), (17, 31), (20, 31)):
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

    def test_skew_beyond_half_period_is_seen(self):
        # The fault bit assumes less than 16E of skew: lane 1 arriving 20 cycles late passes as
        # 12 cycles early, so the link sends the lanes from different EMBs
        _, problems = check_frames(run(Scenario(cycles=450, arrival=(0, 20))))
        self.assertTrue(any("different EMBs" in p for p in problems))
