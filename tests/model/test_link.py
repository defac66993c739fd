import os
import unittest

from model import coding
from model.harness import Scenario, check_frames, first_source_frame, run
from model.latency import offset_fault, read_slack
from model.link import CGS, DATA, ILAS, Link, PinsIn
from model.make_cases import CASES, SCENARIOS, case_frames, vector_text
from model.params import ParamSet
from model.rx204b import decode_lane, expected_config
from model.tx204c import unpack_samples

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

        # a block on the west pins in cycle t shows at the sts_* pins in t+3
        def pins(block, lane):
            return block - result.first_block[lane] + 3

        def cycles(flag, lane):
            return [c for c, o in enumerate(out) if getattr(o, flag)[lane]]

        self.assertEqual(cycles("hdr_error", 0), [pins(200, 0)])
        self.assertEqual(cycles("crc_error", 0), [pins(334, 0)])
        # EoEMB is checked at block 22, the fixed bits at block 31
        self.assertEqual(cycles("emb_error", 0), [pins(406, 0), pins(511, 0)])
        self.assertTrue(out[pins(406, 0) - 1].emb_lock[0])
        self.assertFalse(out[pins(406, 0)].emb_lock[0])
        self.assertTrue(out[pins(406, 0)].hdr_lock[0])
        self.assertTrue(out[pins(470, 0)].emb_lock[0])
        self.assertFalse(out[pins(520, 0)].emb_lock[0])
        self.assertTrue(out[pins(560, 0)].emb_lock[0])
        self.assertEqual(cycles("emb_error", 1), [pins(639, 1), pins(671, 1)])
        self.assertTrue(out[pins(670, 1)].hdr_lock[1])
        self.assertFalse(out[pins(671, 1)].hdr_lock[1])
        self.assertTrue(all(o.blk_lock[1] for o in out[pins(200, 1):]))

    def test_emb_start_marks_position_zero(self):
        params = ParamSet(f=3, k=32, e=3, m=6, offset=40)
        result = run(Scenario(params=params, cycles=600, arrival=(10, 27), word_offset=(17, 40)))
        for lane in range(2):
            starts = [c for c, o in enumerate(result.pins_out) if o.emb_start[lane]]
            self.assertGreater(len(starts), 1)
            # block 0 of an EMB is on the pins in c_L + arrival (mod 32E), the pulse is in t+3
            for cycle in starts:
                self.assertEqual((cycle - 3 - result.scenario.lemc - result.scenario.arrival[lane]) % 96, 0)
            # EMB lock is taken at a block 31, so the next block is position 0
            self.assertEqual(starts[0], next(c for c, o in enumerate(result.pins_out) if o.emb_lock[lane]) + 1)
            self.assertEqual(starts[1] - starts[0], 96)

    def test_mask_after_lock_loss(self):
        # EoEMB of lane 1 inverted in block 406, evaluated in t+1, lock register low in t+2,
        # lane mask in t+3 and sts_lane_valid low from t+4
        scenario = Scenario(cycles=600, errors=({}, {406: {"sync"}}))
        result = run(scenario)
        lost = 406 - result.first_block[1]
        valid = [o.lane_valid[1] for o in result.pins_out]
        self.assertTrue(valid[lost + 3])
        self.assertFalse(any(valid[lost + 4:lost + 64]))
        self.assertTrue(valid[-1])
        self.assertTrue(all(o.lane_valid[0] for o in result.pins_out[200:]))

    def test_resync_from_data(self):
        scenario = Scenario(cycles=520, sync_low=((0, 150), (400, 405)))
        result = run(scenario)
        states = [o.tx_state for o in result.pins_out]
        # sync_n low at the pins in z: sts_tx_state CGS from z+4, /K/ from z+7
        self.assertEqual(states[403], DATA)
        self.assertEqual(states[404], CGS)
        characters, errors = decode_lane([o.txb[0] for o in result.pins_out])
        self.assertEqual(errors, [])
        idle = [c.cycle for c in characters if c.cycle >= 300 and c.control and c.octet == coding.K28_5]
        self.assertEqual(idle[0], 407)
        # a whole multiframe of /K/ from R4 cycle 414, then ILAS again at R4 cycle 446
        self.assertEqual(states[446], CGS)
        self.assertEqual(states[447], ILAS)

    def test_cgs_until_both_lanes_valid(self):
        # SYNC~ is released at once, lane 1 locks late from word offset 65
        scenario = Scenario(cycles=800, sync_low=((0, 10),), word_offset=(0, 65))
        result = run(scenario)
        out = result.pins_out
        first_ilas = next(c for c, o in enumerate(out) if o.tx_state != CGS)
        both = next(c for c, o in enumerate(out) if all(o.lane_valid))
        self.assertGreater(both, next(c for c, o in enumerate(out) if o.lane_valid[0]) + 96)
        # the first lmfc_start x whose lane_valid (unit, x+6) finds both lanes released
        pulses = [c for c, pin in enumerate(result.pins_in) if pin.lmfc_start]
        x = next(c for c in pulses if c + 7 >= both)
        self.assertEqual(first_ilas, x + 9)
        self.assertTrue(all(o.tx_state == CGS for o in out[:first_ilas]))
        _, problems = check_frames(result)
        self.assertEqual(problems, [])

    def test_lane_mask_returns_to_cgs(self):
        # EoEMB of lane 1 inverted in DATA, no SYNC~ request
        scenario = Scenario(cycles=800, sync_low=((0, 150),), errors=({}, {470: {"sync"}}))
        result = run(scenario)
        out = result.pins_out
        states = [o.tx_state for o in out]
        masked = next(c for c in range(300, 800) if not out[c].lane_valid[1]) - 1
        self.assertEqual(states[masked + 2], DATA)
        self.assertEqual(states[masked + 3], CGS)
        characters, errors = decode_lane([o.txb[1] for o in out])
        self.assertEqual(errors, [])
        after = [c for c in characters if c.cycle >= masked]
        self.assertTrue(all(not c.control for c in after if c.cycle < masked + 6))
        self.assertTrue(all(c.control and c.octet == coding.K28_5 for c in after if masked + 6 <= c.cycle < masked + 30))

        # ILAS again at the first multiframe start that finds both lanes valid, then DATA
        released = next(c for c in range(masked + 1, 800) if all(out[c].lane_valid))
        x = next(c for c, pin in enumerate(result.pins_in) if pin.lmfc_start and c + 7 >= released)
        self.assertEqual(states[x + 8], CGS)
        self.assertEqual(states[x + 9], ILAS)
        self.assertEqual(states[x + 9 + 4 * 32], DATA)

    def test_frames_follow_release_offset(self):
        # L=4 M=8 N=N'=12 S=1 F=3 K=32 E=3, released at R = 40, 41 and 42
        runs = {}
        for offset in (40, 41, 42):
            params = ParamSet(f=3, k=32, e=3, m=8, n=12, n_prime=12, s=1, offset=offset)
            result = run(Scenario(params=params, cycles=700, arrival=(10, 27), sync_low=((0, 380),), seed=21))
            decoded, problems = check_frames(result)
            self.assertEqual(problems, [])
            self.assertEqual(result.link.collisions, 0)
            runs[offset] = (decoded, first_source_frame(result, decoded))
        data = {offset: decoded.data_cycle for offset, (decoded, _) in runs.items()}
        self.assertEqual(data[41] - data[40], 1)
        self.assertEqual(data[42] - data[40], 2)
        first = {offset: frame for offset, (_, frame) in runs.items()}
        self.assertEqual(len(set(first.values())), 1)
        # data starts on a multiframe of the source grid, K frames per multiframe
        self.assertEqual(first[40] % 32, 0)
        length = min(len(decoded.frames) for decoded, _ in runs.values())
        self.assertGreater(length, 32)
        streams = [[unpack_samples(ParamSet(f=3, k=32, e=3, m=8, n=12, n_prime=12, s=1), frame)
                    for frame in decoded.frames[:length]] for decoded, _ in runs.values()]
        self.assertEqual(streams[0], streams[1])
        self.assertEqual(streams[0], streams[2])

    def test_committed_vectors_match(self):
        for name, scenario in SCENARIOS.items():
            with self.subTest(name):
                text, _ = vector_text(name, scenario, case_frames(scenario))
                with open(os.path.join(CASES, name + ".hex")) as handle:
                    self.assertEqual(handle.read(), text)


class OffsetFaultTest(unittest.TestCase):
    """Lanes at phases 13 and 17 after a link reset, with the reset R = 16 and E = 1.

    R = 16 reads lane 0 from the current EMB and lane 1 from the one before, so the link must
    stay in CGS until a commit moves R to 18..31 or 0..12, or the grid moves under the lanes.
    """

    ARRIVAL = (13, 17)

    def held(self, result, until):
        out = result.pins_out
        self.assertTrue(all(o.tx_state == CGS for o in out[:until]))
        characters, errors = decode_lane([o.txb[0] for o in out[:until]])
        self.assertEqual(errors, [])
        self.assertTrue(all(c.control and c.octet == coding.K28_5 for c in characters if c.cycle >= 4))

    def test_reset_set_holds_cgs(self):
        result = run(Scenario(cycles=700, arrival=self.ARRIVAL, sync_low=((0, 10),)))
        out = result.pins_out
        both = next(c for c, o in enumerate(out) if all(o.lane_valid))
        self.assertLess(both, 300)
        self.assertTrue(all(o.offset_fault for o in out[both:]))
        self.held(result, len(out))

    def test_commit_into_safe_range(self):
        for offset in (20, 11, 0):
            with self.subTest(offset=offset):
                params = ParamSet(offset=offset)
                result = run(Scenario(cycles=900, arrival=self.ARRIVAL, sync_low=((0, 10),), commit=(400, params)))
                self.held(result, 400)
                self.assertFalse(result.pins_out[-1].offset_fault)
                decoded, problems = check_frames(result)
                self.assertEqual(problems, [])
                self.assertGreater(decoded.ilas_cycle, 400)
                self.assertGreater(len(decoded.frames), 16)
                self.assertEqual(result.link.collisions, 0)

    def test_realign_moves_the_phases(self):
        # new boundaries 10 cycles later: phases 3 and 7, which R = 16 reads from one EMB
        result = run(Scenario(cycles=900, arrival=self.ARRIVAL, sync_low=((0, 10),), realign=(406, 416)))
        self.held(result, 406)
        self.assertFalse(result.pins_out[-1].offset_fault)
        decoded, problems = check_frames(result)
        self.assertEqual(problems, [])
        self.assertGreater(decoded.ilas_cycle, 406)
        self.assertGreater(len(decoded.frames), 16)

    def test_bad_commit_in_data(self):
        # the link runs at R = 20, then R = 14 is committed: lane 0 on its earliest read,
        # lane 1 four cycles later, so the link returns to CGS and stays there
        params = ParamSet(offset=20)
        result = run(Scenario(params=params, cycles=900, arrival=self.ARRIVAL, sync_low=((0, 10),),
                              commit=(500, ParamSet(offset=14))))
        out = result.pins_out
        self.assertEqual(out[499].tx_state, DATA)
        self.assertTrue(all(o.tx_state == CGS for o in out[505:]))
        self.assertTrue(all(o.offset_fault for o in out[700:]))

    def test_pointer_agrees_with_phases(self):
        # the partition times the lanes from its read pointer; the top uses the interface's phases
        for e, arrival, offset in ((1, (13, 17), 16), (1, (13, 17), 20), (1, (10, 14), 10), (1, (10, 14), 15),
                                   (3, (5, 50), 40), (3, (50, 5), 40), (3, (70, 90), 60), (3, (70, 90), 72)):
            with self.subTest(e=e, arrival=arrival, offset=offset):
                params = ParamSet(f=3, k=32, e=3, m=6, offset=offset) if e == 3 else ParamSet(offset=offset)
                result = run(Scenario(params=params, cycles=250 + 128 * e, arrival=arrival))
                slacks = [read_slack(e, offset, a % (32 * e)) for a in arrival]
                self.assertEqual(result.pins_out[-1].offset_fault, offset_fault(e, slacks))
