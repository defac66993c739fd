"""8b/10b code (IEEE 802.3 clause 36), code groups written abcdei fghj with 'a' as bit 9."""

# 5b/6b for RD- and RD+, indexed by EDCBA
_SIX_MINUS = [
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
_SIX_PLUS = [
    0b011000, 0b100010, 0b010010, 0b110001, 0b001010, 0b101001, 0b011001, 0b000111,
    0b000110, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b101000,
    0b100100, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b000101,
    0b001100, 0b100110, 0b010110, 0b001001, 0b001110, 0b010001, 0b100001, 0b010100,
]
_SIX_K28 = (0b001111, 0b110000)

# 3b/4b for RD- and RD+, indexed by HGF
_FOUR_DATA = [
    (0b1011, 0b0100), (0b1001, 0b1001), (0b0101, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b1010, 0b1010), (0b0110, 0b0110), (0b1110, 0b0001),
]
_FOUR_ALT7 = (0b0111, 0b1000)
_FOUR_CONTROL = [
    (0b1011, 0b0100), (0b0110, 0b1001), (0b1010, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b0101, 0b1010), (0b1001, 0b0110), (0b0111, 0b1000),
]

K28_0 = 0x1C
K28_3 = 0x7C
K28_4 = 0x9C
K28_5 = 0xBC
K28_7 = 0xFC
CONTROL_OCTETS = frozenset([0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE])


def _ones(value, width):
    return bin(value & ((1 << width) - 1)).count("1")


def _next_rd(rd, code, width):
    # a balanced sub-block keeps the disparity, an unbalanced one flips it
    return rd if 2 * _ones(code, width) == width else 1 - rd


def encode(octet, control, rd):
    """Return (code group, new running disparity); rd is 0 for RD- and 1 for RD+."""
    low = octet & 0x1F
    high = octet >> 5
    if control and octet not in CONTROL_OCTETS:
        raise ValueError(f"K{low}.{high} is not a control character")

    if control and low == 28:
        six = _SIX_K28[rd]
    else:
        six = (_SIX_MINUS, _SIX_PLUS)[rd][low]
    rd = _next_rd(rd, six, 6)

    if control:
        four = _FOUR_CONTROL[high][rd]
    elif high == 7 and ((rd == 0 and low in (17, 18, 20)) or (rd == 1 and low in (11, 13, 14))):
        four = _FOUR_ALT7[rd]
    else:
        four = _FOUR_DATA[high][rd]
    rd = _next_rd(rd, four, 4)

    return (six << 4) | four, rd


def _build_decode_table():
    table = {}
    for rd in (0, 1):
        for octet in range(256):
            for control in (False, True):
                if control and octet not in CONTROL_OCTETS:
                    continue
                code, new_rd = encode(octet, control, rd)
                table[(code, rd)] = (octet, control, new_rd)
    return table


_DECODE = _build_decode_table()


class DecodeError(Exception):
    pass


def decode(code, rd):
    """Return (octet, control, new rd, disparity error); raise DecodeError on a code not in the table."""
    entry = _DECODE.get((code, rd))
    if entry is not None:
        return entry[0], entry[1], entry[2], False
    entry = _DECODE.get((code, 1 - rd))
    if entry is not None:
        return entry[0], entry[1], entry[2], True
    raise DecodeError(f"invalid code group {code:010b}")


def encode_word(octets, controls, rd):
    """Encode four octets (slot 0 first) into a 40-bit lane word, slot 0 in bits 39:30."""
    word = 0
    for octet, control in zip(octets, controls):
        code, rd = encode(octet, control, rd)
        word = (word << 10) | code
    return word, rd


def split_word(word):
    return [(word >> (30 - 10 * slot)) & 0x3FF for slot in range(4)]
