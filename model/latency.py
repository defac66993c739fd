"""Pin-to-pin latency of the bridge and the input EMB that each output EMB carries."""

from dataclasses import dataclass

# west pins (cycle t) to the first cycle in which an address can read the block (t+3)
WRITE_CYCLES = 3
READ_TO_PINS = 10
ADDRESS_LEAD = 2


@dataclass(frozen=True)
class Release:
    latency: int
    lemc_periods: int
    first_read: int


def release(e, offset, arrival):
    """Release of an input EMB whose block 0 is on the west pins `arrival` cycles after a LEMC boundary.

    Every block of that EMB leaves the east pins `latency` cycles after it arrived. The EMB is
    read in the LEMC period that starts `lemc_periods` periods after that boundary, and its block 0
    is addressed `first_read` cycles after the boundary.
    """
    period = 32 * e
    periods = -((offset + ADDRESS_LEAD - WRITE_CYCLES - arrival) // period)
    first_read = periods * period + ADDRESS_LEAD + offset
    latency = first_read + READ_TO_PINS - arrival
    return Release(latency, periods, first_read)


def output_position(e, offset, lemc, cycle):
    """EMB position q of the octets on the east pins in `cycle`, for LEMC boundaries at lemc + n*32E."""
    return (cycle - lemc - offset - 12) % (32 * e)


def input_emb_start(e, offset, lemc, lane_start, cycle):
    """West-pin cycle of block 0 of the input EMB whose octets are on the east pins in `cycle`.

    lane_start is any cycle in which a block 0 of that lane was on the west pins.
    """
    period = 32 * e
    q = output_position(e, offset, lemc, cycle)
    arrival = (lane_start - lemc) % period
    return cycle - q - release(e, offset, arrival).latency


def write_margin(e, offset, arrival):
    """Cycles of slack on both sides of the read window (first: early reads, second: overwrite)."""
    rel = release(e, offset, arrival)
    earliest = arrival + WRITE_CYCLES
    # the next EMB's write of the same address ends the cycle after this one
    latest = arrival + 32 * e + WRITE_CYCLES - 2
    read = rel.first_read
    return read - earliest, latest - read


def read_slack(e, offset, phase):
    """Cycles by which a lane's read of position 0 follows its earliest legal read, modulo 32E.

    phase is (t_0 - c_L) mod 32E of the lane's block 0. 32E - 1 is a read on the write edge.
    """
    return (offset + ADDRESS_LEAD - WRITE_CYCLES - phase) % (32 * e)


def pointer_slack(e, address):
    """read_slack of a block 0 that is in W0 while the pointer shows `address`.

    The block is written at the end of the next cycle and read when the pointer next shows 0.
    """
    period = 32 * e
    wait = (period - 1 - address) % period
    return (wait - 1) % period


def offset_fault(e, slacks):
    """True when one R cannot read both lanes from the same EMB inside the window.

    The lane with the larger slack arrived first, by the difference of the slacks, unless that
    difference exceeds 16E, in which case the other lane did (lane 0 at exactly 16E). The offset is
    good when the early lane's slack covers that lead and is not a read on the write edge.
    """
    period = 32 * e
    lead = (slacks[0] - slacks[1]) % period
    early = 0
    if lead > 16 * e:
        early = 1
        lead = period - lead
    return not lead <= slacks[early] <= period - 2
