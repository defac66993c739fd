import unittest

from model.harness import Scenario, check_frames, run
from model.link import Link, PinsIn
from model.params import ParamSet
from model.tx204c import Frames, lane_blocks, phy_words


def rises(out, flag, lane):
    return [c for c in range(1, len(out)) if getattr(out[c], flag)[lane] and not getattr(out[c - 1], flag)[lane]]


def falls(out, flag, lane):
    return [c for c in range(1, len(out)) if not getattr(out[c], flag)[lane] and getattr(out[c - 1], flag)[lane]]


class BlockLockTest(unittest.TestCase):
    def test_words_at_offset(self):
        params = ParamSet()
        blocks = lane_blocks(params, Frames(params), 0, 0, 5)
        self.assertEqual(phy_words(blocks, 0), blocks[:4])
        word = phy_words(blocks, 17)[2]
        self.assertEqual(word >> 17, blocks[2] & ((1 << 49) - 1))
        self.assertEqual(word & ((1 << 17) - 1), blocks[3] >> 49)
        with self.assertRaises(ValueError):
            phy_words(blocks, 66)

    def test_lock_from_reset_aligned(self):
        # the block formed from W0's reset value is not counted, so the words of cycles 0 to 63 give the 64
        result = run(Scenario(cycles=450))
        for lane in range(2):
            self.assertEqual(rises(result.pins_out, "blk_lock", lane), [66])
            self.assertEqual(result.pins_out[-1].slip[lane], 0)
        _, problems = check_frames(result)
        self.assertEqual(problems, [])

    def test_invalid_header_in_r0_plus_63(self):
        # 63 valid headers from r0, then 2'b00: a slip and no lock, and the search finds offset 0 again
        first = run(Scenario(cycles=10)).first_block
        errors = tuple({first[lane] + 63: {"header00"}} for lane in range(2))
        out = run(Scenario(cycles=700, errors=errors)).pins_out
        for lane in range(2):
            self.assertEqual([c for c, o in enumerate(out) if o.hdr_error[lane]], [])
            self.assertEqual((out[63].slip[lane], out[64].slip[lane]), (0, 1))
            locks = rises(out, "blk_lock", lane)
            self.assertEqual(len(locks), 1)
            self.assertGreater(locks[0], 64 + 66 + 64)
            self.assertEqual(out[-1].slip[lane], 0)

    def test_invalid_header_in_r0_plus_64(self):
        # 64 valid headers from r0 lock in r0 + 66, so the 2'b00 of r0 + 64 is a header error of a locked lane
        first = run(Scenario(cycles=10)).first_block
        errors = tuple({first[lane] + 64: {"header00"}} for lane in range(2))
        out = run(Scenario(cycles=200, errors=errors)).pins_out
        for lane in range(2):
            self.assertEqual(rises(out, "blk_lock", lane), [66])
            self.assertEqual([c for c, o in enumerate(out) if o.hdr_error[lane]], [64 + 3])
            self.assertEqual(out[-1].slip[lane], 0)

    def test_lock_from_offsets(self):
        result = run(Scenario(cycles=900, word_offset=(17, 65), sync_low=((0, 150),)))
        out = result.pins_out
        for lane, offset in enumerate((17, 65)):
            with self.subTest(offset=offset):
                self.assertEqual(out[-1].slip[lane], offset)
                # the last slip, one unchecked block, then 64 valid headers
                last_slip = next(c for c, o in enumerate(out) if o.slip[lane] == offset)
                self.assertEqual(rises(out, "blk_lock", lane), [last_slip + 67])
                self.assertLess(last_slip + 67, 2000)
                self.assertEqual([c for c, o in enumerate(out) if o.hdr_error[lane]], [])
                first_hdr = rises(out, "hdr_lock", lane)[0]
                self.assertGreaterEqual(first_hdr, last_slip + 67 + 32)
        decoded, problems = check_frames(result)
        self.assertEqual(problems, [])
        self.assertGreater(len(decoded.frames), 16)
        self.assertEqual(result.link.collisions, 0)

    def test_no_header_error_before_lock(self):
        link = Link()
        outputs = [link.step(PinsIn(rxc=(0, (1 << 66) - 1))) for _ in range(400)]
        for lane in range(2):
            self.assertFalse(any(o.hdr_error[lane] for o in outputs))
            self.assertFalse(any(o.blk_lock[lane] for o in outputs))
        # the reset block is skipped, then every other cycle slips (200 slips)
        self.assertEqual(outputs[-1].slip, [200 % 66] * 2)

    def test_loss_after_sixteen_invalid(self):
        lock = 66
        # the first block-locked block is on the pins in cycle lock - 2; a window is 64 blocks
        window = lock - 2
        first = run(Scenario(cycles=10)).first_block
        # only blocks whose sync bit is a fixed zero, so that header and EMB lock see nothing
        zero = {16, 17, 18, 20, 21, 24, 25, 26, 27, 28, 29, 30}
        hit = [[c for c in range(window + 128, window + 192) if (first[lane] + c) % 32 in zero][:16]
               for lane in range(2)]
        losing = {first[0] + c: {"header00"} for c in hit[0]}
        fifteen = {first[1] + c: {"header11"} for c in hit[1][:15]}
        result = run(Scenario(cycles=700, errors=(losing, fifteen)))
        out = result.pins_out

        errors = [c for c, o in enumerate(out) if o.hdr_error[0]]
        self.assertEqual(errors, [c + 3 for c in hit[0]])
        self.assertEqual(falls(out, "blk_lock", 0), [errors[-1]])
        self.assertEqual(falls(out, "hdr_lock", 0), [errors[-1]])
        self.assertEqual(falls(out, "emb_lock", 0), [errors[-1]])
        self.assertEqual(out[errors[-1] - 3].slip[0], 0)
        self.assertEqual(out[errors[-1] - 2].slip[0], 1)
        self.assertEqual(out[-1].slip[0], 0)
        self.assertEqual(len(rises(out, "blk_lock", 0)), 2)

        self.assertEqual(len([c for c, o in enumerate(out) if o.hdr_error[1]]), 15)
        self.assertEqual(falls(out, "blk_lock", 1), [])
        self.assertEqual(falls(out, "emb_lock", 1), [])

    def test_window_clears_after_64_blocks(self):
        # eight invalid headers at the end of one window and eight at the start of the next
        window = 66 - 2
        first = run(Scenario(cycles=10)).first_block
        end = window + 3 * 64
        split = {first[0] + end - 8 + i: {"header00"} for i in range(16)}
        whole = {first[1] + end + i: {"header00"} for i in range(16)}
        result = run(Scenario(cycles=500, errors=(split, whole)))
        out = result.pins_out
        self.assertEqual(len([c for c, o in enumerate(out) if o.hdr_error[0]]), 16)
        self.assertEqual(falls(out, "blk_lock", 0), [])
        # the same sixteen within one window
        self.assertEqual(falls(out, "blk_lock", 1), [end + 15 + 3])


if __name__ == "__main__":
    unittest.main()
