"""Partition-level stimulus for the link model: LEMC/LMFC pulses, SYNC~, two skewed 204C lanes."""

from dataclasses import dataclass, field

from .link import Link, PinsIn
from .latency import input_emb_start, output_position
from .params import ParamSet, DEFAULT_WINDOW
from .rx204b import receive
from .tx204c import Frames, lane_blocks, phy_words


@dataclass
class Scenario:
    params: ParamSet = field(default_factory=ParamSet)
    window: int = DEFAULT_WINDOW
    cycles: int = 600
    # first LEMC boundary c_L; lemc_start is high in every cycle lemc + n*32E >= 0
    lemc: int = 6
    # cycles from a LEMC boundary to the word that holds the last bit of block 0 of the same EMB, per lane
    arrival: tuple = (0, 0)
    # partition sync_n is low in [start, end) of each pair
    sync_low: tuple = ((0, 200),)
    # per lane: global block number -> set of channel faults (see lane_blocks)
    errors: tuple = ({}, {})
    # per lane, the PHY words start this many bits into a block (0 to 65)
    word_offset: tuple = (0, 0)
    seed: int = 1
    pattern: str = "random"
    # (cycle, ParamSet): cfg_load in that cycle and the new set on the cfg_* pins from then on
    commit: tuple = ()
    # (cycle, lemc): cfg_load in that cycle and LEMC boundaries at lemc + n*32E from then on
    realign: tuple = ()

    def params_at(self, cycle):
        if self.commit and cycle >= self.commit[0]:
            return self.commit[1]
        return self.params

    def lemc_at(self, cycle):
        if self.realign and cycle >= self.realign[0]:
            return self.realign[1]
        return self.lemc


@dataclass
class Run:
    scenario: Scenario
    frames: Frames
    first_block: list
    pins_in: list
    pins_out: list
    link: Link

    def lane_words(self):
        return [[out.txb[lane] for out in self.pins_out] for lane in range(4)]

    def block_at(self, lane, cycle):
        return cycle + self.first_block[lane]

    def lane_start(self, lane):
        """A cycle in which the last bit of a block 0 of the lane is on the west pins."""
        s = self.scenario
        return s.lemc + s.arrival[lane]

    def final(self):
        """Parameter set and LEMC origin that the user data is sent with."""
        s = self.scenario
        return s.params_at(s.cycles), s.lemc_at(s.cycles)


def first_blocks(params, lemc, arrivals):
    """Global block number on the pins in cycle 0, per lane.

    Block 0 of EMB k reaches the pins in cycle lemc + arrival + (k - k0)*32E with the same k0
    on both lanes, so arrival[1] - arrival[0] is the real skew between the lanes.
    """
    period = params.emb_blocks
    k0 = -(-(lemc + max(arrivals)) // period)
    return [k0 * period - lemc - arrival for arrival in arrivals]


def run(scenario, frames=None):
    s = scenario
    p = s.params
    frames = frames or Frames(p, seed=s.seed, pattern=s.pattern)
    firsts = first_blocks(p, s.lemc, s.arrival)
    blocks = [phy_words(lane_blocks(p, frames, lane, firsts[lane], s.cycles + 1, s.errors[lane]), s.word_offset[lane])
              for lane in range(2)]
    link = Link(window=s.window)
    pins_in = []
    pins_out = []
    for cycle in range(s.cycles):
        sync_n = 0 if any(start <= cycle < end for start, end in s.sync_low) else 1
        now = s.params_at(cycle)
        lemc = s.lemc_at(cycle)
        pins = PinsIn(
            rxc=(blocks[0][cycle], blocks[1][cycle]),
            params=now,
            cfg_load=int(cycle in (s.commit[:1] + s.realign[:1])),
            lemc_start=int((cycle - lemc) % now.emb_blocks == 0),
            lmfc_start=int((cycle - lemc - now.offset) % now.multiframe_cycles == 0),
            sync_n=sync_n,
        )
        pins_in.append(pins)
        pins_out.append(link.step(pins))
    return Run(s, frames, firsts, pins_in, pins_out, link)


def check_frames(result):
    """Decode the east pins and compare the frames with the source; return (decoded, problems)."""
    p, _ = result.final()
    decoded = receive(result.lane_words(), p.f, p.scr)
    problems = list(decoded.errors)
    if decoded.data_cycle < 0 or not decoded.frames:
        problems.append("no user data on the east pins")
        return decoded, problems

    first_frames = [first_source_frame(result, decoded, lane) for lane in range(2)]
    if first_frames[0] != first_frames[1]:
        problems.append(f"input lanes released from different EMBs (frames {first_frames})")
    for index, frame in enumerate(decoded.frames):
        expected = result.frames.octets(first_frames[0] + index)
        if frame != expected:
            problems.append(f"frame {index} (source frame {first_frames[0] + index}) differs")
            if len(problems) > 8:
                break
    return decoded, problems


def first_source_frame(result, decoded, lane=0):
    """Source frame that the first data octet on the east pins carries, through input lane `lane`."""
    p, lemc = result.final()
    q = output_position(p.e, p.offset, lemc, decoded.data_cycle)
    start = input_emb_start(p.e, p.offset, lemc, result.lane_start(lane), decoded.data_cycle)
    emb = result.block_at(lane, start) // p.emb_blocks
    return emb * p.frames_per_emb + 4 * q // p.f
