"""Pin-to-pin latency of the bridge and the input EMB that each output EMB carries."""

from dataclasses import dataclass

WRITE_CYCLES = 4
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
    latest = arrival + 32 * e + WRITE_CYCLES - 1
    read = rel.first_read
    return read - earliest, latest - read
