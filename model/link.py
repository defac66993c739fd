"""Cycle model of jbr_link, from the west pins to the east pins.

Each unit is evaluated once per link_clk cycle. The lane front end (W0, W0P and the aligner) is
modelled register by register, because block alignment depends on it. Elsewhere every unit works
on the cycle in which its input reaches it and the fixed delays of the pipeline are applied as
queues, so that each event reaches the pins in the cycle the specification gives.
"""

from collections import deque
from dataclasses import dataclass, field

from . import coding
from .latency import offset_fault, pointer_slack
from .params import DEFAULT_WINDOW, ParamSet, check, window_ages
from .tx204c import descramble, fixed_bits_match, crc12, word_bits, EOEMB_BLOCK

# lane evaluation of the aligned block to its SRAM write edge (SRAM pin register)
WRITE_DELAY = 1
# lane evaluation to the release unit (lane lock register, lane mask register)
LOCK_TO_RELEASE = 2
# lane evaluation to the north pins (lane register, pin register)
LANE_TO_STATUS = 2
# read address cycle to R1, R1 to R4, R4 to the east pins
READ_DELAY = 2
XBAR_DELAY = 3
LANE_DELAY = 4
# lmfc_start at the pins to the multiframe start at R4
LMFC_TO_R4 = 8
# sync_n and cfg_load at the pins to the R4 state (pin register, framing state, R4 register)
NORTH_TO_FSM = 3
# lanes ready (both lane_valid, no offset fault) of an address cycle to the R4 state
# (framing state, R4 register)
VALID_TO_FSM = 2

CGS, ILAS, DATA = 0, 1, 2


MASK66 = (1 << 66) - 1
VALID_HEADERS = (0b01, 0b10)
# block lock: valid headers to lock, window of blocks and invalid headers to lose it
LOCK_HEADERS = 64
LOCK_WINDOW = 64
LOCK_INVALID = 16
SLIPS = 66
# W0 resets to a valid header and a zero payload
RESET_BLOCK = 0b01 << 64


@dataclass
class LaneEvents:
    hdr_error: bool = False
    crc_error: bool = False
    emb_error: bool = False
    emb_start: bool = False


class BlockAligner:
    """W0, W0P and the slip offset; the aligned block is formed from them without a register."""

    def __init__(self):
        self.word = RESET_BLOCK
        self.previous_word = 0
        self.slip = 0

    def step(self, word):
        """Return the aligned block of this cycle, then clock in the pin word."""
        block = (((self.previous_word << 66) | self.word) >> self.slip) & MASK66
        self.previous_word, self.word = self.word, word
        return block


class BlockLock:
    """64b/66b block lock on the headers of the aligned blocks."""

    def __init__(self):
        self.locked = False
        self.valid_count = 0
        self.block_count = 0
        self.invalid_count = 0
        # The block of the first cycle is formed from W0's reset value, so it is skipped
        # like the block after a slip, and the count starts at the word captured in r0.
        self.skip = True

    def step(self, header):
        """Return (slip, hdr_error) for the header of the aligned block."""
        valid = header in VALID_HEADERS
        if self.skip:
            self.skip = False
            return False, False
        if not self.locked:
            if not valid:
                self.valid_count = 0
                self.skip = True
                return True, False
            self.valid_count += 1
            if self.valid_count == LOCK_HEADERS:
                self.locked = True
                self.valid_count = 0
            return False, False

        self.block_count += 1
        if not valid:
            self.invalid_count += 1
        if self.invalid_count == LOCK_INVALID:
            self.locked = False
            self.block_count = 0
            self.invalid_count = 0
            self.skip = True
            return True, True
        if self.block_count == LOCK_WINDOW:
            self.block_count = 0
            self.invalid_count = 0
        return False, not valid


class LaneReceiver:
    """Block alignment, header lock, EMB lock, CRC-12 check and descrambling of one 204C lane.

    step() is one link_clk cycle of the lane, on the block aligned from W0P and W0 in that cycle.
    """

    def __init__(self):
        self.aligner = BlockAligner()
        self.block_lock = BlockLock()
        self.previous = 0
        self.window = [0] * 32
        self.candidate = False
        self.hdr_lock = False
        self.emb_lock = False
        self.block = 0
        self.multiblock = 0
        self.sync = []
        self.misses = 0
        self.eoemb_seen = False
        self.crc = 0
        self.last_crc = None

    @property
    def blk_lock(self):
        return self.block_lock.locked

    @property
    def slip(self):
        return self.aligner.slip

    def reinit(self):
        self.emb_lock = False
        self.eoemb_seen = False

    def step(self, word, e):
        """Return (write, events) of the aligned block; write is (position, data) or None."""
        block = self.aligner.step(word)
        locked = self.block_lock.locked
        slip, hdr_error = self.block_lock.step(block >> 64)
        if slip:
            self.aligner.slip = (self.aligner.slip + 1) % SLIPS
        write, events = self.frame(block, e, locked)
        events.hdr_error = hdr_error
        if not self.block_lock.locked:
            self.drop_header_lock()
        return write, events

    def drop_header_lock(self):
        self.candidate = False
        self.hdr_lock = False
        self.emb_lock = False
        self.eoemb_seen = False
        self.last_crc = None

    def frame(self, block, e, locked):
        events = LaneEvents()
        header = block >> 64
        payload = block & ((1 << 64) - 1)
        data = descramble(self.previous, payload)
        self.previous = payload
        sync_bit = 1 if header == 0b10 else 0
        self.window = self.window[1:] + [sync_bit]
        if not locked:
            return None, events

        # search: a match is taken as block 31 and must repeat 32 blocks later
        if not self.hdr_lock:
            matched = fixed_bits_match(self.window)
            if not self.candidate:
                self.candidate = matched
                self.block = 0
            elif self.block == 31:
                self.candidate = False
                self.block = 0
                if matched:
                    self.hdr_lock = True
                    self.sync = []
                    self.crc = 0
                    self.misses = 0
                    self.last_crc = None
            else:
                self.block += 1
            return None, events

        b = self.block
        write = (32 * self.multiblock + b, data) if self.emb_lock else None
        events.emb_start = write is not None and write[0] == 0
        self.sync.append(sync_bit)
        self.crc = crc12(word_bits(payload), self.crc)

        # CRC of the previous multiblock, complete after block 14
        if b == 14 and self.last_crc is not None:
            received = 0
            for bit in self.sync[0:3] + self.sync[4:7] + self.sync[8:11] + self.sync[12:15]:
                received = (received << 1) | bit
            if received != self.last_crc:
                events.crc_error = True

        # EoEMB
        if b == EOEMB_BLOCK:
            self.eoemb_seen = bool(sync_bit)
            if self.emb_lock and sync_bit != int(self.multiblock == e - 1):
                events.emb_error = True
                self.emb_lock = False
                # relock on a later EoEMB, not on the one that failed
                self.eoemb_seen = False

        # fixed sync bits at the multiblock end
        matched = True
        if b == 31:
            matched = fixed_bits_match(self.sync)
            if not matched:
                events.emb_error = True
                self.emb_lock = False
                self.misses += 1

        if b == 31:
            if matched:
                self.misses = 0
                if self.emb_lock:
                    self.multiblock = (self.multiblock + 1) % e
                elif self.eoemb_seen:
                    self.emb_lock = True
                    self.multiblock = 0
            self.last_crc = self.crc
            self.crc = 0
            self.sync = []
            if self.misses == 2:
                self.candidate = False
                self.hdr_lock = False
                self.emb_lock = False
                self.last_crc = None
        self.block = (b + 1) % 32
        return write, events


class ReleaseControl:
    """Read pointer from the LEMC and the release offset, the lane masks and the offset fault."""

    def __init__(self):
        self.pointer = 0
        self.lane_valid = [False, False]
        self.locked_run = [0, 0]
        self.slack = [0, 0]
        self.timed = [False, False]
        self.offset_fault = False

    def time_lanes(self, params, address, emb_start, emb_lock, reinit):
        """Return the offset fault of this cycle, then time the lanes whose block 0 is in W0.

        address is the read address of this cycle, emb_lock and reinit are the lanes' lock and
        cfg_load as the pointer sees them in this cycle.
        """
        fault = self.offset_fault
        self.offset_fault = all(self.timed) and offset_fault(params.e, self.slack)
        for lane in range(2):
            if emb_start[lane]:
                self.slack[lane] = pointer_slack(params.e, address)
            self.timed[lane] = emb_lock[lane] and (self.timed[lane] or emb_start[lane]) and not reinit
        return fault

    def step(self, lemc_seen, reinit, params, emb_lock):
        """Return (address, lane_valid) of this address cycle.

        lemc_seen and reinit are the registered north pins, emb_lock is the lock that the
        lanes reported in the cycle before.
        """
        period = params.emb_blocks
        if lemc_seen:
            self.pointer = (-params.offset) % period
        else:
            self.pointer = (self.pointer + 1) % period

        for lane in range(2):
            if reinit or not emb_lock[lane]:
                self.locked_run[lane] = 0
                self.lane_valid[lane] = False
                continue
            self.locked_run[lane] += 1
            if self.pointer == 0 and self.locked_run[lane] >= period:
                self.lane_valid[lane] = True
        return self.pointer, list(self.lane_valid)


def crossbar(params, window_blocks, position, window=DEFAULT_WINDOW):
    """Octets of output lanes 0..3 for the window whose newest block is at `position`."""
    f = params.f
    q = (position - 1) % params.emb_blocks
    low, high = window_ages(window)
    lanes = []
    for lane in range(4):
        octets = []
        for slot in range(4):
            n = 4 * q + slot
            frame = n // f
            frame_octet = lane * f + n % f
            source = frame_octet // (2 * f)
            lane_octet = frame * 2 * f + frame_octet % (2 * f)
            age = 8 * ((q + 1) - lane_octet // 8) + 7 - lane_octet % 8
            if not low <= age <= high:
                raise ValueError(f"age {age} outside the {window}-nibble window (F={f}, q={q})")
            block = window_blocks[source][age // 8]
            octets.append((block >> (8 * (age % 8))) & 0xFF)
        lanes.append(octets)
    return lanes


# link configuration fields of the ILAS: (name, octet, lowest bit, width)
CONFIG_FIELDS = (
    ("DID", 0, 0, 8),
    ("ADJCNT", 1, 4, 4),
    ("BID", 1, 0, 4),
    ("ADJDIR", 2, 6, 1),
    ("PHADJ", 2, 5, 1),
    ("LID", 2, 0, 5),
    ("SCR", 3, 7, 1),
    ("L-1", 3, 0, 5),
    ("F-1", 4, 0, 8),
    ("K-1", 5, 0, 5),
    ("M-1", 6, 0, 8),
    ("CS", 7, 6, 2),
    ("N-1", 7, 0, 5),
    ("SUBCLASSV", 8, 5, 3),
    ("N'-1", 8, 0, 5),
    ("JESDV", 9, 5, 3),
    ("S-1", 9, 0, 5),
    ("HD", 10, 7, 1),
    ("CF", 10, 0, 5),
)


def config_fields(params, lane):
    p = params
    return {
        "DID": p.did, "ADJCNT": 0, "BID": p.bid, "ADJDIR": 0, "PHADJ": 0, "LID": lane, "SCR": p.scr,
        "L-1": 3, "F-1": p.f - 1, "K-1": p.k - 1, "M-1": p.m - 1, "CS": p.cs, "N-1": p.n - 1,
        "SUBCLASSV": 1, "N'-1": p.n_prime - 1, "JESDV": 1, "S-1": p.s - 1, "HD": p.hd, "CF": 0,
    }


def config_octets(params, lane):
    """Octets 0 to 13 of the configuration; FCHK is the sum of the field values, not of the octets."""
    fields = config_fields(params, lane)
    octets = [0] * 13
    for name, octet, low, width in CONFIG_FIELDS:
        octets[octet] |= (fields[name] & ((1 << width) - 1)) << low
    octets.append(sum(fields.values()) & 0xFF)
    return octets


class LinkFsm:
    """CGS, ILAS and DATA sequencing, evaluated for the octets at the crossbar output (R4)."""

    def __init__(self):
        self.state = CGS
        self.seen_low = False
        self.multiframes_in_cgs = 0
        self.ilas_multiframe = 0
        self.position = 0

    def step(self, mf_start, sync_n, reinit, params, lanes_ready=True):
        """Return (state, octet cycle within the multiframe) for this R4 cycle.

        sync_n, reinit and lanes_ready are as the framing stage saw them two cycles before.
        A lane mask acts exactly like a low sync_n.
        """
        sync_n = int(sync_n and lanes_ready)
        if reinit:
            self._enter_cgs(mf_start)
        elif self.state != CGS and sync_n == 0:
            self._enter_cgs(mf_start)
            # the request that ended ILAS or DATA counts as the low level seen in CGS
            self.seen_low = True
        elif self.state == CGS:
            if mf_start and sync_n == 1 and self.seen_low and self.multiframes_in_cgs >= 1:
                self.state = ILAS
                self.ilas_multiframe = 0
            elif mf_start:
                self.multiframes_in_cgs += 1
            if sync_n == 0:
                self.seen_low = True
        elif self.state == ILAS and mf_start:
            self.ilas_multiframe += 1
            if self.ilas_multiframe == 4:
                self.state = DATA

        if mf_start:
            self.position = 0
        else:
            self.position = (self.position + 1) % params.multiframe_cycles
        return self.state, self.position

    def _enter_cgs(self, mf_start):
        self.state = CGS
        self.seen_low = False
        self.multiframes_in_cgs = 1 if mf_start else 0


class LaneTransmitter:
    """Scrambling, character replacement and 8b/10b of one 204B lane."""

    def __init__(self, lane):
        self.lane = lane
        self.history = 0
        self.previous_last = None
        self.previous_control = False
        self.rd = 0

    def step(self, state, position, ilas_multiframe, octets, params):
        """Return the 40-bit word for four octets; position counts cycles within the multiframe."""
        p = params
        kf = p.k * p.f
        if state != DATA:
            self.history = 0
            self.previous_last = None
            self.previous_control = False
        out = []
        for slot in range(4):
            u = 4 * position + slot
            if state == CGS:
                out.append((coding.K28_5, True))
            elif state == ILAS:
                out.append(self.ilas_octet(p, u, ilas_multiframe))
            else:
                out.append(self.data_octet(p, octets[slot], (u + 1) % p.f == 0, u == kf - 1))
        word, self.rd = coding.encode_word([o for o, _ in out], [c for _, c in out], self.rd)
        return word

    def ilas_octet(self, p, u, multiframe):
        kf = p.k * p.f
        if u == 0:
            return coding.K28_0, True
        if u == kf - 1:
            return coding.K28_3, True
        if multiframe == 1 and u == 1:
            return coding.K28_4, True
        if multiframe == 1 and 2 <= u <= 15:
            return config_octets(p, self.lane)[u - 2], False
        return u & 0xFF, False

    def data_octet(self, p, octet, frame_end, mf_end):
        if p.scr:
            value = 0
            for i in range(7, -1, -1):
                bit = ((octet >> i) & 1) ^ ((self.history >> 13) & 1) ^ ((self.history >> 14) & 1)
                self.history = ((self.history << 1) | bit) & 0x7FFF
                value |= bit << i
            if frame_end and mf_end and value == 0x7C:
                return coding.K28_3, True
            if frame_end and not mf_end and value == 0xFC:
                return coding.K28_7, True
            return value, False

        # The comparison is with the previous frame's original octet. /F/ is not sent after a
        # frame that ended in /F/ or /A/, while /A/ is sent whatever the previous frame ended in.
        if frame_end:
            previous, self.previous_last = self.previous_last, octet
            replace = previous is not None and octet == previous and (mf_end or not self.previous_control)
            self.previous_control = replace
            if replace:
                return (coding.K28_3 if mf_end else coding.K28_7), True
        return octet, False


class Delay:
    """A fixed number of pipeline registers."""

    def __init__(self, cycles, initial):
        self.queue = deque([initial] * cycles)

    def push(self, value):
        self.queue.append(value)
        return self.queue.popleft()


@dataclass
class PinsIn:
    rxc: tuple = (0, 0)
    params: ParamSet = field(default_factory=ParamSet)
    cfg_load: int = 0
    lemc_start: int = 0
    lmfc_start: int = 0
    sync_n: int = 1


STATUS_FIELDS = ("blk_lock", "hdr_lock", "emb_lock", "lane_valid", "hdr_error", "crc_error", "emb_error",
                 "emb_start")


@dataclass
class PinsOut:
    """East pins and sts_* pins of one cycle; address, slip and offset_fault are internal, for the tests."""

    txb: list
    blk_lock: list
    hdr_lock: list
    emb_lock: list
    lane_valid: list
    hdr_error: list
    crc_error: list
    emb_error: list
    emb_start: list
    tx_state: int
    address: int
    slip: list
    offset_fault: bool


def lane_status(receivers, events):
    return {
        "blk_lock": [r.blk_lock for r in receivers],
        "hdr_lock": [r.hdr_lock for r in receivers],
        "emb_lock": [r.emb_lock for r in receivers],
        "hdr_error": [ev.hdr_error for ev in events],
        "crc_error": [ev.crc_error for ev in events],
        "emb_error": [ev.emb_error for ev in events],
        "emb_start": [ev.emb_start for ev in events],
    }


class Link:
    """One jbr_link. Cycle 0 is the first cycle after link_rst_n is released.

    Every output is given in the cycle in which it is on the partition pins.
    """

    def __init__(self, window=DEFAULT_WINDOW):
        self.window = window
        self.cycle = 0
        self.receivers = [LaneReceiver(), LaneReceiver()]
        self.buffers = [[0] * 256, [0] * 256]
        self.pending_writes = []
        self.collisions = 0
        self.release = ReleaseControl()
        self.fsm = LinkFsm()
        self.transmitters = [LaneTransmitter(lane) for lane in range(4)]

        # the lanes take cfg_load and E from the pin registers; release_ctrl sees the north
        # pins two cycles late (pin register, then its own R0 register)
        self.north_to_lanes = Delay(1, PinsIn())
        self.north_to_release = Delay(2, PinsIn())
        self.lock_to_release = Delay(LOCK_TO_RELEASE, [False, False])
        self.north_to_fsm = Delay(NORTH_TO_FSM, PinsIn())
        self.valid_to_fsm = Delay(VALID_TO_FSM, False)
        self.lmfc_to_r4 = Delay(LMFC_TO_R4, 0)
        self.read_to_r1 = Delay(READ_DELAY, None)
        self.r1_to_r4 = Delay(XBAR_DELAY, [[0] * 4 for _ in range(4)])
        self.r4_to_pins = Delay(LANE_DELAY, [0, 0, 0, 0])
        self.lanes_to_status = Delay(LANE_TO_STATUS, lane_status(self.receivers, [LaneEvents(), LaneEvents()]))
        self.valid_to_status = Delay(1, [False, False])
        self.state_to_status = Delay(1, CGS)
        self.window_blocks = [[0, 0, 0], [0, 0, 0]]

    def step(self, pins: PinsIn) -> PinsOut:
        params = pins.params
        problems = check(params, self.window)
        if problems:
            raise ValueError("unsupported parameter set: " + ", ".join(problems))

        # lane receivers on the aligned blocks, written at the end of the next cycle
        lane_view = self.north_to_lanes.push(pins)
        locked = [r.emb_lock for r in self.receivers]
        events = []
        for lane, receiver in enumerate(self.receivers):
            if lane_view.cfg_load:
                receiver.reinit()
            write, lane_events = receiver.step(pins.rxc[lane], lane_view.params.e)
            events.append(lane_events)
            if write is not None:
                self.pending_writes.append((self.cycle + WRITE_DELAY, lane, write[0], write[1]))
        emb_lock = [r.emb_lock for r in self.receivers]
        status = self.lanes_to_status.push(lane_status(self.receivers, events))

        # release pointer and lane masks of this address cycle
        north = self.north_to_release.push(pins)
        lock_seen = self.lock_to_release.push(emb_lock)
        address, valid = self.release.step(north.lemc_start, north.cfg_load, params, lock_seen)
        fault = self.release.time_lanes(params, address, [ev.emb_start for ev in events], locked,
                                        lane_view.cfg_load)
        read = []
        for lane in range(2):
            for due, write_lane, position, _ in self.pending_writes:
                if due == self.cycle and write_lane == lane and position == address:
                    self.collisions += 1
            read.append(self.buffers[lane][address] if valid[lane] else 0)

        # SRAM writes at the end of the cycle, after the read of the same edge
        remaining = []
        for entry in self.pending_writes:
            due, lane, position, data = entry
            if due == self.cycle:
                self.buffers[lane][position] = data
            else:
                remaining.append(entry)
        self.pending_writes = remaining

        # R1 data into the window, crossbar octets at R4
        r1 = self.read_to_r1.push((read, address))
        if r1 is None:
            octets = [[0] * 4 for _ in range(4)]
        else:
            for lane in range(2):
                self.window_blocks[lane] = [r1[0][lane]] + self.window_blocks[lane][:2]
            octets = crossbar(params, self.window_blocks, r1[1], self.window)
        tx_data = self.r1_to_r4.push(octets)

        # TX framing at R4, lanes R5 to R8
        fsm_view = self.north_to_fsm.push(pins)
        ready = self.valid_to_fsm.push(all(valid) and not fault)
        mf_start = self.lmfc_to_r4.push(pins.lmfc_start)
        state, position = self.fsm.step(mf_start, fsm_view.sync_n, fsm_view.cfg_load, params, ready)
        words = [
            transmitter.step(state, position, self.fsm.ilas_multiframe, tx_data[lane], params)
            for lane, transmitter in enumerate(self.transmitters)
        ]
        txb = self.r4_to_pins.push(words)

        self.cycle += 1
        return PinsOut(
            txb=list(txb),
            lane_valid=self.valid_to_status.push(list(valid)),
            tx_state=self.state_to_status.push(state),
            address=address,
            slip=[r.slip for r in self.receivers],
            offset_fault=fault,
            **status,
        )
