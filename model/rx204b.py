"""204B receiver as the testbench needs it: decode, ILAS parse, replacement undone, descrambling, frames."""

from dataclasses import dataclass, field

from . import coding
from .link import CONFIG_FIELDS, config_octets


@dataclass
class Character:
    cycle: int
    slot: int
    octet: int
    control: bool


@dataclass
class Decoded:
    kf: int = 0
    config: list = field(default_factory=list)
    ilas_cycle: int = -1
    data_cycle: int = -1
    frames: list = field(default_factory=list)
    errors: list = field(default_factory=list)


def decode_lane(words, first_cycle=0):
    """Characters of one lane; leading all-zero words (lane in reset) are skipped."""
    characters = []
    errors = []
    rd = None
    for offset, word in enumerate(words):
        cycle = first_cycle + offset
        if rd is None and word == 0:
            continue
        for slot, code in enumerate(coding.split_word(word)):
            try:
                if rd is None:
                    try:
                        octet, control, rd, _ = coding.decode(code, 0)
                    except coding.DecodeError:
                        octet, control, rd, _ = coding.decode(code, 1)
                    bad_disparity = False
                else:
                    octet, control, rd, bad_disparity = coding.decode(code, rd)
            except coding.DecodeError as error:
                errors.append(f"cycle {cycle} slot {slot}: {error}")
                continue
            if bad_disparity:
                errors.append(f"cycle {cycle} slot {slot}: disparity error")
            characters.append(Character(cycle, slot, octet, control))
    return characters, errors


def _is(character, octet):
    return character.control and character.octet == octet


def receive(lane_words, f, scr, first_cycle=0):
    """Decode four lanes of 40-bit words (lane_words[lane][cycle]) into frames of 4F octets.

    F and SCR come from the receiver's own configuration; the ILAS content is checked
    against them and the multiframe length is taken from the ILAS.
    """
    result = Decoded()
    lanes = []
    for lane, words in enumerate(lane_words):
        characters, errors = decode_lane(words, first_cycle)
        result.errors += [f"lane {lane} {e}" for e in errors]
        lanes.append(characters)

    # CGS: at least four /K/, then /R/ starts the ILAS on every lane together
    starts = []
    for lane, characters in enumerate(lanes):
        run = 0
        start = None
        for index, character in enumerate(characters):
            if _is(character, coding.K28_5):
                run += 1
            elif run >= 4 and _is(character, coding.K28_0):
                start = index
                break
            else:
                run = 0
        if start is None:
            result.errors.append(f"lane {lane}: no ILAS after code group sync")
            return result
        starts.append(start)
    times = {(lanes[lane][s].cycle, lanes[lane][s].slot) for lane, s in enumerate(starts)}
    if len(times) != 1:
        result.errors.append(f"lanes start the ILAS at different times {sorted(times)}")
        return result
    result.ilas_cycle = lanes[0][starts[0]].cycle

    # ILAS: four multiframes from /R/ to /A/, configuration in the second
    ends = [i for i, c in enumerate(lanes[0][starts[0]:]) if _is(c, coding.K28_3)]
    if not ends:
        result.errors.append("no /A/ in the ILAS")
        return result
    kf = ends[0] + 1
    result.kf = kf
    for lane, characters in enumerate(lanes):
        ilas = characters[starts[lane]:starts[lane] + 4 * kf]
        if len(ilas) < 4 * kf:
            result.errors.append(f"lane {lane}: ILAS cut short")
            return result
        for multiframe in range(4):
            first = ilas[multiframe * kf]
            last = ilas[multiframe * kf + kf - 1]
            if not _is(first, coding.K28_0) or not _is(last, coding.K28_3):
                result.errors.append(f"lane {lane}: ILAS multiframe {multiframe} not framed by /R/ and /A/")
        second = ilas[kf:2 * kf]
        if not _is(second[1], coding.K28_4):
            result.errors.append(f"lane {lane}: no /Q/ in the second multiframe")
        config = [c.octet for c in second[2:16]]
        result.config.append(config)
        checksum = config_checksum(config)
        if checksum != config[13]:
            result.errors.append(f"lane {lane}: FCHK {config[13]:#04x}, the fields sum to {checksum:#04x}")
        if config[2] != lane or config[4] + 1 != f or (config[3] >> 7) != scr:
            result.errors.append(f"lane {lane}: ILAS configuration {config} does not match F={f} SCR={scr}")
        if kf != (config[5] + 1) * f:
            result.errors.append(f"lane {lane}: multiframe of {kf} octets, K*F = {(config[5] + 1) * f}")

    # DATA until the first /K/
    data = []
    for lane, characters in enumerate(lanes):
        stream = characters[starts[lane] + 4 * kf:]
        for index, character in enumerate(stream):
            if _is(character, coding.K28_5):
                stream = stream[:index]
                break
        data.append(stream)
    if data[0]:
        result.data_cycle = data[0][0].cycle
    length = min(len(stream) for stream in data) // f * f
    octets = [_restore(stream[:length], f, kf, scr, lane, result.errors) for lane, stream in enumerate(data)]
    for frame in range(length // f):
        result.frames.append(sum((octets[lane][frame * f:(frame + 1) * f] for lane in range(4)), []))
    return result


def config_checksum(config):
    """FCHK of octets 0 to 12: the sum of the field values modulo 256."""
    return sum((config[octet] >> low) & ((1 << width) - 1) for _, octet, low, width in CONFIG_FIELDS) & 0xFF


def _restore(stream, f, kf, scr, lane, errors):
    history = 0
    previous_last = None
    previous_control = False
    out = []
    for u, character in enumerate(stream):
        frame_end = (u + 1) % f == 0
        mf_end = (u % kf) == kf - 1
        value = character.octet
        if character.control:
            if _is(character, coding.K28_7) and frame_end and not mf_end:
                if not scr and previous_control:
                    errors.append(f"lane {lane}: /F/ after a frame that ended in a control character "
                                  f"at data octet {u} (cycle {character.cycle})")
                value = 0xFC if scr else previous_last
            elif _is(character, coding.K28_3) and mf_end:
                value = 0x7C if scr else previous_last
            else:
                errors.append(f"lane {lane}: control {character.octet:#04x} at data octet {u} (cycle {character.cycle})")
            if value is None:
                errors.append(f"lane {lane}: replacement in the first frame at data octet {u}")
                value = 0
        if scr:
            scrambled = value
            value = 0
            for i in range(7, -1, -1):
                bit = (scrambled >> i) & 1
                value |= (bit ^ ((history >> 13) & 1) ^ ((history >> 14) & 1)) << i
                history = ((history << 1) | bit) & 0x7FFF
        if frame_end:
            if not scr and not character.control and value == previous_last and (mf_end or not previous_control):
                errors.append(f"lane {lane}: data octet {u} (cycle {character.cycle}) repeats the previous "
                              f"frame's last octet without replacement")
            previous_last = value
            previous_control = character.control
        out.append(value)
    return out


def expected_config(params):
    return [config_octets(params, lane) for lane in range(4)]
