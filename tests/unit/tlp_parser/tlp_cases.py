#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tlp_cases.py : TLP streams and packing golden for the parser test
# ----------------------------------------------------------------------------
"""Writes the released beats of a TLP stream and what the parser must make of
them: the headers in order, the payload double words with their first and
last marks, and the packed beats of a run with no back-pressure."""

import argparse
import os
import random
import sys

AREA_WORDS = 59
FLIT_WORDS = 64
BEAT_WORDS = 16


# ---------------------------------------------------------------- TLPs
def make_tlp(rng, payload_words, long_header):
    """Header double words and payload double words of one TLP."""
    has_payload = payload_words > 0
    fmt = (2 if has_payload else 0) | (1 if long_header else 0)
    tlp_type = rng.randrange(1, 32)
    length = payload_words % 1024
    dw0 = (fmt << 29) | (tlp_type << 24) | (rng.getrandbits(14) << 10) | length
    if not has_payload:
        dw0 = (dw0 & ~0x3FF) | rng.getrandbits(10)
    header = [dw0] + [rng.getrandbits(32) for _ in range(3 if long_header else 2)]
    payload = [rng.getrandbits(32) for _ in range(payload_words)]
    return header, payload


def mixed_lengths(rng, count):
    lengths = [8]
    for _ in range(count):
        pick = rng.random()
        if pick < 0.2:
            lengths.append(0)
        elif pick < 0.5:
            lengths.append(rng.randint(1, 8))
        elif pick < 0.75:
            lengths.append(rng.randint(9, 40))
        else:
            lengths.append(rng.randint(41, 200))
    lengths.insert(count // 2, 1024)
    return lengths


def large_lengths(rng, count):
    return [8] + [rng.choice([16, 17, 33]) for _ in range(count)]


# ---------------------------------------------------------------- flits
def build_flits(rng, tlps, pad_chance):
    """Places the TLPs in the TLP areas of consecutive flits."""
    flits = []
    area = []
    for header, payload in tlps:
        if rng.random() < pad_chance:
            pad_area(rng, area)
            flits.append(area)
            area = []
        pending = header + payload
        while pending:
            room = AREA_WORDS - len(area)
            area.extend(pending[:room])
            pending = pending[room:]
            if len(area) == AREA_WORDS:
                flits.append(area)
                area = []
    if area:
        pad_area(rng, area)
        flits.append(area)
    return [area + [rng.getrandbits(32) for _ in range(FLIT_WORDS - AREA_WORDS)]
            for area in flits]


def pad_area(rng, area):
    """Marks the rest of an area as padding, filler after the marker."""
    area.append(rng.getrandbits(24))
    while len(area) < AREA_WORDS:
        area.append(rng.getrandbits(32))


def beats_of(flits):
    beats = []
    for flit in flits:
        for beat in range(4):
            beats.append((beat, flit[BEAT_WORDS * beat:BEAT_WORDS * (beat + 1)]))
    return beats


# ---------------------------------------------------------------- golden
def expected_stream(tlps):
    headers = []
    payload = []
    for header, words in tlps:
        headers.append(header + [0] * (4 - len(header)))
        for index, word in enumerate(words):
            payload.append((word, index == 0, index == len(words) - 1))
    return headers, payload


def walk_cycles(beats, stats):
    """Payload double words taken in each cycle of an unstalled walker.

    A cycle takes the rest of the current beat up to a header, and at most
    one header with its payload in that beat. A header that runs into the
    next beat is finished in the first cycle of that beat, which then takes
    no further header."""
    cycles = []
    remaining = 0
    header_left = 0
    payload_after = 0
    first = False
    padding = False
    for beat, words in beats:
        end = 11 if beat == 3 else BEAT_WORDS
        if padding:
            padding = beat != 3
            cycles.append([])
            continue
        position = 0
        started = False
        segment = []
        while position < end:
            if header_left:
                position += header_left
                header_left = 0
                started = True
                remaining = payload_after
                stats["header across beats"] += 1
                continue
            if remaining:
                count = min(remaining, end - position)
                for offset in range(count):
                    segment.append((words[position + offset], first, remaining - offset == 1))
                    first = False
                remaining -= count
                position += count
                if remaining == 0 and position == end:
                    stats["payload ends at beat end"] += 1
                continue
            if started:
                cycles.append(segment)
                segment = []
                started = False
                stats["second header in beat"] += 1
                continue
            word = words[position]
            if (word >> 24) & 0xFF == 0:
                padding = beat != 3
                stats["padding from beat %d" % beat] += 1
                break
            started = True
            size = 4 if (word >> 29) & 1 else 3
            length = 0
            if (word >> 30) & 1:
                length = (word & 0x3FF) or 1024
            first = length > 0
            if position + size > end:
                header_left = position + size - end
                payload_after = length
                if beat == 3:
                    stats["header across flits"] += 1
                position = end
            else:
                position += size
                remaining = length
                if position == end and length:
                    stats["payload starts in next beat"] += 1
        cycles.append(segment)
    return cycles


def pack(cycles, idle):
    """Beats sent by the packing stage, one a cycle at most."""
    beats = []
    partial = []
    closed = False
    for segment in cycles + [[]] * idle:
        ends = bool(segment) and segment[-1][2]
        if closed:
            beats.append(partial)
            partial = list(segment)
            closed = len(partial) == BEAT_WORDS or ends
        else:
            joined = partial + segment
            if len(joined) >= BEAT_WORDS or ends:
                beats.append(joined[:BEAT_WORDS])
                partial = joined[BEAT_WORDS:]
                closed = bool(partial) and ends
            else:
                partial = joined
    assert not partial, "payload left in the packing stage"
    return beats


# ---------------------------------------------------------------- files
def banner(name, text):
    rule = "// " + "-" * 76
    return "%s\n// %s : %s, generated by tlp_cases.py\n%s\n" % (rule, name, text, rule)


def write(folder, name, text, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(banner(name, text))
        for line in lines:
            handle.write(line + "\n")


def words_hex(words):
    value = 0
    for index, word in enumerate(words):
        value |= word << (32 * index)
    return value


def write_case(folder, case, tlps, rng, pad_chance):
    stats = {key: 0 for key in ("header across beats", "header across flits",
                                "second header in beat", "payload ends at beat end",
                                "payload starts in next beat", "padding from beat 0",
                                "padding from beat 1", "padding from beat 2",
                                "padding from beat 3")}
    flits = build_flits(rng, tlps, pad_chance)
    beats = beats_of(flits)
    headers, payload = expected_stream(tlps)
    cycles = walk_cycles(beats, stats)
    packed = pack(cycles, 4)
    assert [dw for beat in packed for dw in beat] == payload, "golden packing lost order"

    prefix = "tlp_parser_%s_" % case
    write(folder, prefix + "beats.hex", "released beats",
          ["%0129x" % ((beat << 512) | words_hex(words)) for beat, words in beats])
    write(folder, prefix + "headers.hex", "expected headers",
          ["%032x" % words_hex(header) for header in headers])
    write(folder, prefix + "payload.hex", "expected payload words",
          ["%09x" % ((first << 33) | (last << 32) | word) for word, first, last in payload])
    lines = []
    for beat in packed:
        starts = sum(1 for _, first, _ in beat if first)
        end = any(last for _, _, last in beat)
        dwen = (1 << len(beat)) - 1
        data = words_hex([word for word, _, _ in beat])
        lines.append("%0134x" % ((starts << 529) | (end << 528) | (dwen << 512) | data))
    write(folder, prefix + "packed.hex", "expected packed beats", lines)
    write(folder, prefix + "counts.hex", "entry counts",
          ["%08x" % len(beats), "%08x" % len(headers), "%08x" % len(payload),
           "%08x" % len(packed), "%08x" % len(flits)])
    return stats, len(flits)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    mixed = []
    for length in mixed_lengths(rng, 160):
        mixed.append(make_tlp(rng, length, rng.random() < 0.5 if mixed else True))
    stats, flits = write_case(args.out, "mixed", mixed, rng, 0.05)
    print("mixed: %d flits, %d TLPs" % (flits, len(mixed)))
    for key, value in stats.items():
        print("  %-28s %d" % (key, value))
    missing = [key for key, value in stats.items() if value == 0]
    if missing:
        sys.exit("mixed case misses: " + ", ".join(missing))

    large = []
    for length in large_lengths(rng, 120):
        large.append(make_tlp(rng, length, rng.random() < 0.5 if large else True))
    _, flits = write_case(args.out, "large", large, rng, 0.0)
    print("large: %d flits, %d TLPs" % (flits, len(large)))


if __name__ == "__main__":
    main()
