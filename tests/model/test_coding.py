import random
import unittest

from model import coding


class CodingTest(unittest.TestCase):
    def test_known_code_groups(self):
        known = [
            (0xBC, True, 0, 0b0011111010), (0xBC, True, 1, 0b1100000101),
            (0x1C, True, 0, 0b0011110100), (0x7C, True, 0, 0b0011110011),
            (0x9C, True, 0, 0b0011110010), (0xFC, True, 0, 0b0011111000),
            (0xFC, True, 1, 0b1100000111), (0x00, False, 0, 0b1001110100),
            (0x00, False, 1, 0b0110001011), (0xB5, False, 0, 0b1010101010),
            (0x4A, False, 1, 0b0101010101), (0x63, False, 0, 0b1100011100),
            (0xF1, False, 0, 0b1000110111), (0xEB, False, 1, 0b1101001000),
        ]
        for octet, control, rd, code in known:
            with self.subTest(octet=hex(octet), control=control, rd=rd):
                self.assertEqual(coding.encode(octet, control, rd)[0], code)

    def test_balance_and_uniqueness(self):
        for rd in (0, 1):
            codes = set()
            for octet in range(256):
                code, new_rd = coding.encode(octet, False, rd)
                ones = bin(code).count("1")
                self.assertIn(ones, (4, 5, 6))
                self.assertEqual(new_rd, rd if ones == 5 else 1 - rd)
                codes.add(code)
            self.assertEqual(len(codes), 256)

    def test_run_length_and_round_trip(self):
        generator = random.Random(5)
        rd = 0
        decode_rd = 0
        bits = ""
        for _ in range(4000):
            control = generator.random() < 0.1
            octet = generator.choice(sorted(coding.CONTROL_OCTETS)) if control else generator.randrange(256)
            code, rd = coding.encode(octet, control, rd)
            bits += format(code, "010b")
            decoded, decoded_control, decode_rd, bad = coding.decode(code, decode_rd)
            self.assertEqual((decoded, decoded_control, bad), (octet, control, False))
        self.assertNotIn("000000", bits)
        self.assertNotIn("111111", bits)

    def test_disparity_error(self):
        code, _ = coding.encode(0x00, False, 1)
        self.assertTrue(coding.decode(code, 0)[3])
        with self.assertRaises(coding.DecodeError):
            coding.decode(0b0000000000, 0)

    def test_word_order(self):
        word, _ = coding.encode_word([0xBC] * 4, [True] * 4, 0)
        self.assertEqual(word, 0x3EB053EB05)
        self.assertEqual(coding.split_word(word)[0], 0b0011111010)
