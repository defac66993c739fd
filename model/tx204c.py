"""204C source: samples, frames, lane mapping, 64b/66b scrambling, sync header stream with CRC-12."""

from .params import ParamSet

CRC_POLY = 0x80F
MASK64 = (1 << 64) - 1

# fixed sync bits of a multiblock, by block number
FIXED_ONES = (3, 7, 11, 15, 19, 23, 31)
FIXED_ZEROS = (16, 17, 18, 20, 21, 24, 25, 26, 27, 28, 29, 30)
CRC_BLOCKS = (0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14)
EOEMB_BLOCK = 22


def crc12(bits, crc=0):
    for bit in bits:
        feedback = ((crc >> 11) & 1) ^ bit
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def word_bits(word, width=64):
    return [(word >> (width - 1 - i)) & 1 for i in range(width)]


def sync_word(crc, eoemb):
    """Sync bits of blocks 0..31 of a multiblock."""
    bits = [0] * 32
    for index, block in enumerate(CRC_BLOCKS):
        bits[block] = (crc >> (11 - index)) & 1
    for block in FIXED_ONES:
        bits[block] = 1
    bits[EOEMB_BLOCK] = eoemb
    return bits


def fixed_bits_match(bits):
    return all(bits[b] == 1 for b in FIXED_ONES) and all(bits[b] == 0 for b in FIXED_ZEROS)


def _mix(value):
    # splitmix64 finalizer, for repeatable sample values
    value = (value + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return value ^ (value >> 31)


class Frames:
    """Frame content by global frame number, from samples or from octet overrides."""

    def __init__(self, params: ParamSet, seed=1, pattern="random"):
        if params.m * params.s * params.n_prime != 32 * params.f:
            raise ValueError("M*S*N' must equal 32*F")
        self.params = params
        self.seed = seed
        self.pattern = pattern
        self.overrides = {}

    def samples(self, frame):
        p = self.params
        values = []
        for converter in range(p.m):
            row = []
            for sample in range(p.s):
                if self.pattern == "ramp":
                    value = frame * p.m * p.s + converter * p.s + sample
                else:
                    value = _mix((self.seed << 40) ^ (frame << 16) ^ (converter << 8) ^ sample)
                row.append(value & ((1 << p.n) - 1))
            values.append(row)
        return values

    def octets(self, frame):
        octets = pack_samples(self.params, self.samples(frame))
        for (index, offset), value in self.overrides.items():
            if index == frame:
                octets[offset] = value
        return octets


def pack_samples(params, samples):
    p = params
    bits = 0
    for converter in range(p.m):
        for sample in range(p.s):
            bits = (bits << p.n_prime) | (samples[converter][sample] << (p.n_prime - p.n))
    return list(bits.to_bytes(4 * p.f, "big"))


def unpack_samples(params, octets):
    p = params
    bits = int.from_bytes(bytes(octets), "big")
    total = 32 * p.f
    values = []
    for converter in range(p.m):
        row = []
        for sample in range(p.s):
            shift = total - p.n_prime * (converter * p.s + sample + 1)
            word = (bits >> shift) & ((1 << p.n_prime) - 1)
            row.append(word >> (p.n_prime - p.n))
        values.append(row)
    return values


def block_payload(params, frames, lane, block):
    """Unscrambled 64-bit payload of global block number `block` (block 0 starts an EMB)."""
    p = params
    emb, position = divmod(block, p.emb_blocks)
    octets = []
    for j in range(8):
        lane_octet = 8 * position + j
        frame, offset = divmod(lane_octet, 2 * p.f)
        octets.append(frames.octets(emb * p.frames_per_emb + frame)[lane * 2 * p.f + offset])
    return int.from_bytes(bytes(octets), "big")


class Scrambler58:
    """Self-synchronous 1 + x^39 + x^58 over payload bits in transmit order."""

    def __init__(self):
        self.history = 0

    def scramble(self, data):
        out = 0
        history = self.history
        for i in range(63, -1, -1):
            bit = ((data >> i) & 1) ^ ((history >> 38) & 1) ^ ((history >> 57) & 1)
            history = ((history << 1) | bit) & ((1 << 58) - 1)
            out |= bit << i
        self.history = history
        return out


def descramble(previous, current):
    """Descramble one block from its own and the previous block's scrambled payload."""
    stream = (previous << 64) | current
    return (current ^ (stream >> 39) ^ (stream >> 58)) & MASK64


def lane_blocks(params, frames, lane, first, count, errors=None):
    """66-bit blocks for global block numbers first .. first+count-1 of one lane.

    errors maps a block number to a set of channel errors applied after the transmitter:
    "header00", "header11" (invalid sync header), "sync" (sync bit inverted) and
    "payload" (payload bit 0 inverted).
    """
    p = params
    errors = errors or {}
    scrambler = Scrambler58()
    previous_crc = 0
    crc = 0
    blocks = []
    for block in range(first, first + count):
        b = block % 32
        if b == 0:
            previous_crc, crc = crc, 0
        multiblock = (block % p.emb_blocks) // 32
        sync_bit = sync_word(previous_crc, int(multiblock == p.e - 1))[b]

        payload = scrambler.scramble(block_payload(p, frames, lane, block))
        crc = crc12(word_bits(payload), crc)

        faults = errors.get(block, ())
        if "payload" in faults:
            payload ^= 1
        if "sync" in faults:
            sync_bit ^= 1
        header = 0b10 if sync_bit else 0b01
        if "header00" in faults:
            header = 0b00
        if "header11" in faults:
            header = 0b11
        blocks.append((header << 64) | payload)
    return blocks


def phy_words(blocks, offset):
    """PHY words that start `offset` bits into a block (0 to 65), one fewer than blocks.

    Word c ends with the first `offset` bits of blocks[c + 1], so the last bit of blocks[c]
    is in word c whatever the offset.
    """
    if not 0 <= offset <= 65:
        raise ValueError("word offset outside 0..65")
    mask = (1 << 66) - 1
    return [(((first << 66) | second) >> (66 - offset)) & mask for first, second in zip(blocks, blocks[1:])]
