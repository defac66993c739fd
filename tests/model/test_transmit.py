import unittest

from model import coding
from model.harness import Scenario, check_frames, run
from model.link import CGS, DATA, ILAS, LaneTransmitter, config_octets
from model.params import ParamSet
from model.rx204b import Character, _restore, config_checksum, decode_lane, receive
from model.tx204c import Frames

F = coding.K28_7
A = coding.K28_3


class ConstantFrames(Frames):
    """Every octet of every frame is the same value."""

    def __init__(self, params, octet):
        super().__init__(params)
        self.octet = octet

    def octets(self, frame):
        return [self.octet] * (4 * self.params.f)


def lane_characters(transmitter, params, octets):
    """Characters of one lane in DATA for a list of octets that starts on a multiframe."""
    words = []
    cycles = params.k * params.f // 4
    for cycle in range(len(octets) // 4):
        words.append(transmitter.step(DATA, cycle % cycles, 0, octets[4 * cycle:4 * cycle + 4], params))
    characters, errors = decode_lane(words)
    if errors:
        raise AssertionError(errors)
    return [(c.octet, c.control) for c in characters]


class OctetSumTransmitter(LaneTransmitter):
    """FCHK as the sum of octets 0 to 12, which a receiver must refuse."""

    def ilas_octet(self, p, u, multiframe):
        if multiframe == 1 and u == 15:
            return sum(config_octets(p, self.lane)[:13]) & 0xFF, False
        return super().ilas_octet(p, u, multiframe)


def link_words(params, kind):
    """Four lanes of CGS, ILAS and one multiframe of DATA, sent from the same grid."""
    transmitters = [kind(lane) for lane in range(4)]
    cycles = params.k * params.f // 4
    lanes = [[], [], [], []]
    for cycle in range(6 * cycles):
        state, multiframe = (CGS, 0) if cycle < cycles else ((ILAS, cycle // cycles - 1) if cycle < 5 * cycles else (DATA, 0))
        for lane, transmitter in enumerate(transmitters):
            octets = [(17 * cycle + 4 * lane + slot) & 0xFF for slot in range(4)]
            lanes[lane].append(transmitter.step(state, cycle % cycles, multiframe, octets, params))
    return lanes


def frame_ends(characters, f):
    return [characters[u] for u in range(f - 1, len(characters), f)]


class FrameCheckTest(unittest.TestCase):
    def test_reset_set(self):
        for lane in range(4):
            octets = config_octets(ParamSet(), lane)
            self.assertEqual(octets[8:10], [0x2F, 0x20])
            self.assertEqual(octets[13], 0x4C + lane)
            self.assertNotEqual(octets[13], sum(octets[:13]) & 0xFF)

    def test_fields_above_bit_zero(self):
        # SCR, CS, HD, SUBCLASSV and JESDV add as numbers: 0x5A + 9 + 2 + 1 + 3 + 3 + 31 + 7 + 2 + 15 + 1 + 15
        # + 1 + 0 + 1 = 0xB5, while the octets sum to 0x6F
        params = ParamSet(did=0x5A, bid=9, scr=1, cs=2, hd=1)
        octets = config_octets(params, 2)
        self.assertEqual(octets[3], 0x83)
        self.assertEqual(octets[7], 0x8F)
        self.assertEqual(octets[10], 0x80)
        self.assertEqual(octets[13], 0xB5)
        self.assertEqual(sum(octets[:13]) & 0xFF, 0x6F)
        self.assertEqual(config_checksum(octets), 0xB5)

    def test_ilas_of_a_run(self):
        result = run(Scenario(cycles=450))
        decoded, problems = check_frames(result)
        self.assertEqual(problems, [])
        self.assertEqual([config[13] for config in decoded.config], [0x4C, 0x4D, 0x4E, 0x4F])

    def test_receiver_refuses_sum_of_octets(self):
        params = ParamSet()
        self.assertEqual(receive(link_words(params, LaneTransmitter), params.f, params.scr).errors, [])
        decoded = receive(link_words(params, OctetSumTransmitter), params.f, params.scr)
        self.assertEqual(decoded.errors, [f"lane {lane}: FCHK {0x8A + lane:#04x}, the fields sum to {0x4C + lane:#04x}"
                                          for lane in range(4)])


class ReplacementTest(unittest.TestCase):
    PARAMS = ParamSet(f=2, k=16, e=1, m=4)

    def test_constant_payload_alternates(self):
        # /F/ and data alternate at frame ends, /A/ ends every multiframe, and the frame after /A/ is data
        p = self.PARAMS
        characters = lane_characters(LaneTransmitter(0), p, [0x5A] * (3 * p.k * p.f))
        ends = frame_ends(characters, p.f)
        expected = []
        for multiframe in range(3):
            for frame in range(p.k):
                if frame == p.k - 1:
                    expected.append((A, True))
                elif frame % 2:
                    expected.append((F, True))
                else:
                    expected.append((0x5A, False))
        expected[0] = (0x5A, False)
        self.assertEqual(ends, expected)
        self.assertTrue(all(c == (0x5A, False) for u, c in enumerate(characters) if (u + 1) % p.f))

    def test_compared_with_original_octet(self):
        # frame ends 11, 11 (/F/), 11 (data after /F/), 11 (/F/), FC (data: compared with 11), FC (/F/),
        # 11, ..., and at the multiframe end 11 after a frame that ended in /F/ gives /A/
        p = self.PARAMS
        values = [0x11, 0x11, 0x11, 0x11, 0xFC, 0xFC, 0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x11, 0x11, 0x11]
        octets = []
        for value in values:
            octets += [0x00, value]
        ends = frame_ends(lane_characters(LaneTransmitter(0), p, octets), p.f)
        self.assertEqual(ends[:7], [(0x11, False), (F, True), (0x11, False), (F, True), (0xFC, False), (F, True),
                                    (0x11, False)])
        self.assertEqual(ends[13:], [(0x11, False), (F, True), (A, True)])

    def test_memory_cleared_outside_data(self):
        p = self.PARAMS
        transmitter = LaneTransmitter(0)
        first = lane_characters(transmitter, p, [0x5A] * 8)
        transmitter.step(CGS, 0, 0, [0] * 4, p)
        again = lane_characters(transmitter, p, [0x5A] * 8)
        self.assertEqual(frame_ends(first, p.f), [(0x5A, False), (F, True), (0x5A, False), (F, True)])
        self.assertEqual(frame_ends(again, p.f), frame_ends(first, p.f))

    def test_scrambled_unchanged(self):
        # with scrambling only scrambled values 0xFC and 0x7C become /F/ and /A/, whatever came before
        p = self.PARAMS.with_(scr=1)
        characters = lane_characters(LaneTransmitter(0), p, [0x5A] * (2 * p.k * p.f))
        self.assertTrue(all(not control or octet in (F, A) for octet, control in characters))
        for u, (octet, control) in enumerate(characters):
            if control:
                self.assertEqual((u + 1) % p.f, 0)

    def test_link_with_constant_payload(self):
        p = self.PARAMS.with_(offset=10)
        scenario = Scenario(params=p, cycles=500, sync_low=((0, 200),), arrival=(2, 7))
        result = run(scenario, ConstantFrames(p, 0x5A))
        decoded, problems = check_frames(result)
        self.assertEqual(problems, [])
        self.assertGreater(len(decoded.frames), 64)
        for lane in range(4):
            characters, errors = decode_lane([out.txb[lane] for out in result.pins_out])
            self.assertEqual(errors, [])
            data = [c for c in characters if c.cycle >= decoded.data_cycle]
            data = data[:len(data) // (p.k * p.f) * p.k * p.f]
            self.assertGreater(len(data), 2 * p.k * p.f)
            ends = frame_ends([(c.octet, c.control) for c in data], p.f)
            for index, end in enumerate(ends):
                frame = index % p.k
                if frame == p.k - 1:
                    self.assertEqual(end, (A, True))
                elif frame % 2 and index > 0:
                    self.assertEqual(end, (F, True))
                else:
                    self.assertEqual(end, (0x5A, False))

    def test_receiver_refuses_repeated_f(self):
        # /F/ after a frame that ended in /F/ is refused, /A/ after /F/ is taken
        stream = []
        for value, control in ((0x5A, False), (F, True), (F, True), (A, True)):
            stream += [Character(0, 0, 0, False), Character(0, 0, value, control)]
        errors = []
        octets = _restore(stream, 2, 8, 0, 0, errors)
        self.assertEqual(len(errors), 1)
        self.assertIn("/F/ after a frame that ended in a control character", errors[0])
        self.assertEqual(octets[1::2], [0x5A] * 4)

    def test_receiver_refuses_missing_replacement(self):
        stream = []
        for value in (0x5A, 0x5A):
            stream += [Character(0, 0, 0, False), Character(0, 0, value, False)]
        errors = []
        _restore(stream, 2, 8, 0, 0, errors)
        self.assertEqual(len(errors), 1)
        self.assertIn("without replacement", errors[0])


if __name__ == "__main__":
    unittest.main()
