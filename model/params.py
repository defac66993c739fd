"""Link parameter sets, their validity rules and the crossbar window."""

from dataclasses import dataclass, replace

DEFAULT_WINDOW = 96
WINDOWS = tuple(range(48, 97, 8))
LANES_IN = 2
LANES_OUT = 4


@dataclass(frozen=True)
class ParamSet:
    f: int = 4
    k: int = 32
    e: int = 1
    scr: int = 0
    m: int = 8
    n: int = 16
    n_prime: int = 16
    s: int = 1
    did: int = 0
    bid: int = 0
    cs: int = 0
    hd: int = 0
    offset: int = 16

    @property
    def emb_blocks(self):
        return 32 * self.e

    @property
    def multiframe_cycles(self):
        return self.k * self.f // 4

    @property
    def frames_per_emb(self):
        return 128 * self.e // self.f

    def with_(self, **changes):
        return replace(self, **changes)


def window_ages(window):
    half = window // 8
    return 12 - half, 11 + half


def source_octet(f, q, lane, slot):
    """Input lane and window age of the octet for output lane `lane`, slot `slot` at EMB position q."""
    octet = 4 * q + slot
    frame = octet // f
    frame_octet = lane * f + octet % f
    in_lane = frame_octet // (2 * f)
    lane_octet = frame * 2 * f + frame_octet % (2 * f)
    block = lane_octet // 8
    age = 8 * ((q + 1) - block) + 7 - lane_octet % 8
    return in_lane, age


def select_period(f):
    # q advances by P when 4P octets are whole frames
    period = 1
    while (4 * period) % f:
        period += 1
    return period


def window_supports(window, f):
    low, high = window_ages(window)
    for q in range(select_period(f)):
        for lane in range(LANES_OUT):
            for slot in range(4):
                _, age = source_octet(f, q, lane, slot)
                if not low <= age <= high:
                    return False
    return True


def check(params, window=DEFAULT_WINDOW):
    """Return the list of rules that the set breaks (empty when the set is supported)."""
    p = params
    problems = []
    if not 1 <= p.f <= 32:
        problems.append("F out of range")
    elif not window_supports(window, p.f):
        problems.append(f"F={p.f} needs a larger window than {window} nibbles")
    if not 1 <= p.k <= 32:
        problems.append("K out of range")
    if not 1 <= p.e <= 8:
        problems.append("E out of range")
    if (p.k * p.f) % 4:
        problems.append("K*F is not a multiple of 4")
    if not 20 <= p.k * p.f <= 256:
        problems.append("K*F outside 20..256")
    if (128 * p.e) % p.f:
        problems.append("frames do not fill the extended multiblock")
    if (128 * p.e) % (p.k * p.f):
        problems.append("the LMFC does not divide the LEMC")
    if not 0 <= p.offset <= 32 * p.e - 1:
        problems.append("R outside 0..32E-1")
    return problems


def sample_layout_ok(params):
    p = params
    return p.m * p.s * p.n_prime == 32 * p.f and p.n <= p.n_prime and p.n + (p.cs or 0) <= p.n_prime


def valid_k_e(f):
    """(E, K) pairs that pass every rule except the window."""
    pairs = []
    for e in range(1, 9):
        for k in range(1, 33):
            params = ParamSet(f=f, k=k, e=e, offset=0)
            rules = [r for r in check(params, window=96) if not r.startswith("F=")]
            if not rules:
                pairs.append((e, k))
    return pairs
