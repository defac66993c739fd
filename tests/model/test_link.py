import os
import unittest

from model import coding
from model.harness import Scenario, check_frames, run
from model.link import CGS, DATA, ILAS, Link, PinsIn
from model.make_cases import CASES, SCENARIOS, case_frames, vector_text
from model.params import ParamSet
from model.rx204b import decode_lane, expected_config

SETS = {
    "default": (ParamSet(), 64, 450, 200),
    "F1": (ParamSet(f=1, k=32, e=1, m=2, offset=10), 64, 450, 200),
    "F2 E2": (ParamSet(f=2, k=32, e=2, m=4, offset=10), 64, 500, 250),
    "F3 E3 N'12": (ParamSet(f=3, k=16, e=3, m=4, n=12, n_prime=12, s=2, offset=40), 64, 700, 400),
    "F6 E3": (ParamSet(f=6, k=32, e=3, m=12, offset=50), 64, 900, 420),
    "F8": (ParamSet(f=8, k=16, e=1, m=16, offset=20), 64, 500, 200),
    "F4 E8": (ParamSet(f=4, k=32, e=8, m=8, offset=20), 64, 1400, 850),
    "F12 E3 w96": (ParamSet(f=12, k=8, e=3, m=24, offset=50), 96, 900, 420),
    "F3 E3 w48 scr": (ParamSet(f=3, k=32, e=3, m=6, scr=1, offset=40), 48, 700, 400),
}


class LinkTest(unittest.TestCase):
    def test_sets(self):
        for name, (params, window, cycles, release) in SETS.items():
            with self.subTest(name):
                scenario = Scenario(params=params, window=window, cycles=cycles, sync_low=((0, release),),
                                    arrival=(2, 7))
                result = run(scenario)
                decoded, problems = check_frames(result)
                self.assertEqual(problems, [])
                self.assertGreater(len(decoded.frames), 16)
                self.assertEqual(decoded.config, expected_config(params))
                self.assertEqual(result.link.collisions, 0)

    def test_unsupported_set_refused(self):
        with self.assertRaises(ValueError):
            Link(window=64).step(PinsIn(params=ParamSet(f=12, k=8, e=3, m=24)))

    def test_receiver_errors(self):
        # lane 0: invalid header, CRC field bit, EoEMB, one fixed bit; lane 1: two fixed bits in a row
        scenario = Scenario(cycles=700, errors=(
            {200: {"header11"}, 320: {"sync"}, 406: {"sync"}, 483: {"sync"}},
            {611: {"sync"}, 643: {"sync"}}))
        result = run(scenario)
        out = result.pins_out
        first = result.first_block

        def cycles(flag, lane):
            return [c for c, o in enumerate(out) if getattr(o, flag)[lane]]

        self.assertEqual(cycles("hdr_error", 0), [200 - first[0]])
        self.assertEqual(cycles("crc_error", 0), [334 - first[0]])
        # EoEMB is checked at block 22, the fixed bits at block 31
        self.assertEqual(cycles("emb_error", 0), [406 - first[0], 511 - first[0]])
        self.assertFalse(out[406 - first[0]].emb_lock[0])
        self.assertTrue(out[406 - first[0]].hdr_lock[0])
        self.assertTrue(out[470 - first[0]].emb_lock[0])
        self.assertFalse(out[520 - first[0]].emb_lock[0])
        self.assertTrue(out[560 - first[0]].emb_lock[0])
        self.assertEqual(cycles("emb_error", 1), [639 - first[1], 671 - first[1]])
        self.assertTrue(out[670 - first[1]].hdr_lock[1])
        self.assertFalse(out[671 - first[1]].hdr_lock[1])

    def test_mask_after_lock_loss(self):
        scenario = Scenario(cycles=600, errors=({}, {406: {"sync"}}))
        result = run(scenario)
        lost = 406 - result.first_block[1]
        valid = [o.lane_valid[1] for o in result.pins_out]
        self.assertTrue(valid[lost])
        self.assertFalse(any(valid[lost + 4:lost + 64]))
        self.assertTrue(valid[-1])
        self.assertTrue(all(o.lane_valid[0] for o in result.pins_out[200:]))

    def test_resync_from_data(self):
        scenario = Scenario(cycles=520, sync_low=((0, 150), (400, 405)))
        result = run(scenario)
        states = [o.tx_state for o in result.pins_out]
        self.assertEqual(states[401], DATA)
        self.assertEqual(states[402], CGS)
        characters, errors = decode_lane([o.txb[0] for o in result.pins_out])
        self.assertEqual(errors, [])
        idle = [c.cycle for c in characters if c.cycle >= 300 and c.control and c.octet == coding.K28_5]
        self.assertEqual(idle[0], 406)
        # a whole multiframe of /K/ from R4 cycle 414, then ILAS again at 446
        self.assertEqual(states[445], CGS)
        self.assertEqual(states[446], ILAS)

    def test_ilas_waits_for_sync_and_multiframe(self):
        scenario = Scenario(cycles=400, sync_low=((0, 10),))
        result = run(scenario)
        first_ilas = next(c for c, o in enumerate(result.pins_out) if o.tx_state != CGS)
        # the first LMFC edge at R4 is cycle 30 and no whole multiframe of /K/ precedes it
        self.assertEqual(first_ilas, 62)
        characters, errors = decode_lane([o.txb[2] for o in result.pins_out])
        self.assertEqual(errors, [])
        ilas = [c for c in characters if c.cycle >= first_ilas + 4]
        self.assertTrue(ilas[0].control and ilas[0].octet == coding.K28_0)

    def test_committed_vectors_match(self):
        for name, scenario in SCENARIOS.items():
            with self.subTest(name):
                text, _ = vector_text(name, scenario, case_frames(scenario))
                with open(os.path.join(CASES, name + ".hex")) as handle:
                    self.assertEqual(handle.read(), text)
