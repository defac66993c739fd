import random
import unittest

from model.params import ParamSet
from model.tx204c import (Frames, Scrambler58, crc12, descramble, fixed_bits_match, lane_blocks,
                          pack_samples, sync_word, unpack_samples, word_bits)


class SourceTest(unittest.TestCase):
    def test_crc12_check_value(self):
        bits = [int(b) for c in b"123456789" for b in format(c, "08b")]
        self.assertEqual(crc12(bits), 0xF5B)

    def test_scrambler_round_trip(self):
        generator = random.Random(3)
        scrambler = Scrambler58()
        previous = 0
        for _ in range(50):
            data = generator.getrandbits(64)
            scrambled = scrambler.scramble(data)
            self.assertEqual(descramble(previous, scrambled), data)
            previous = scrambled

    def test_sync_word(self):
        bits = sync_word(0xA5C, 1)
        self.assertTrue(fixed_bits_match(bits))
        crc = [bits[b] for b in (0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14)]
        self.assertEqual(crc, word_bits(0xA5C, 12))
        self.assertEqual(bits[22], 1)
        self.assertEqual(sum(sync_word(0, 0)), 7)

    def test_sample_packing(self):
        for params in (ParamSet(), ParamSet(f=3, e=3, k=32, m=4, n=12, n_prime=12, s=2),
                       ParamSet(f=2, m=2, s=2, n=14, n_prime=16)):
            frames = Frames(params, seed=9)
            samples = frames.samples(17)
            octets = pack_samples(params, samples)
            self.assertEqual(len(octets), 4 * params.f)
            self.assertEqual(unpack_samples(params, octets), samples)
        params = ParamSet()
        ramp = Frames(params, pattern="ramp")
        self.assertEqual(ramp.octets(0)[:4], [0, 0, 0, 1])

    def test_lane_mapping_and_headers(self):
        params = ParamSet(f=3, k=32, e=3, m=6, offset=40)
        frames = Frames(params, seed=4)
        blocks = [lane_blocks(params, frames, lane, 0, 200) for lane in range(2)]
        scrambler = [0, 0]
        lanes = [[], []]
        for index in range(200):
            for lane in range(2):
                payload = blocks[lane][index] & ((1 << 64) - 1)
                lanes[lane] += list(descramble(scrambler[lane], payload).to_bytes(8, "big"))
                scrambler[lane] = payload
        for frame in range(0, 120, 7):
            octets = frames.octets(frame)
            self.assertEqual(lanes[0][6 * frame:6 * frame + 6], octets[0:6])
            self.assertEqual(lanes[1][6 * frame:6 * frame + 6], octets[6:12])
        sync = [(block >> 64) == 0b10 for block in blocks[0]]
        eoemb = [sync[32 * m + 22] for m in range(6)]
        self.assertEqual(eoemb, [False, False, True, False, False, True])

    def test_channel_errors(self):
        params = ParamSet()
        frames = Frames(params)
        clean = lane_blocks(params, frames, 0, 0, 40)
        faulty = lane_blocks(params, frames, 0, 0, 40, {5: {"header00"}, 9: {"payload"}})
        self.assertEqual(faulty[5] >> 64, 0)
        self.assertEqual(faulty[9] ^ clean[9], 1)
        self.assertEqual([a == b for a, b in zip(clean, faulty)].count(False), 2)
