#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crc_cases.py : writes random flits and their CRC verdicts
# ----------------------------------------------------------------------------
"""Write tests/cases/rx_crc_flits.hex for the rx_crc unit test.

Each flit is four lines of 128 hex digits (beats 0 to 3), followed by a line
holding the expected verdict, 1 for a good CRC. The CRC is computed bit by
bit as the specification states it, independently of the RTL generator.
"""

import argparse
import random

POLY = 0x42F0E1EBA9EA3693
ONES = (1 << 64) - 1


def crc64(bits):
    state = ONES
    for bit in bits:
        feedback = (state >> 63) ^ bit
        state = (state << 1) & ONES
        if feedback:
            state ^= POLY
    return state ^ ONES


def make_flit(rng, fill):
    if fill is None:
        flit = [rng.getrandbits(1) for _ in range(2048)]
    else:
        flit = [fill] * 2048
    crc = crc64(flit[:1936])
    for j in range(64):
        flit[1936 + j] = (crc >> j) & 1
    return flit


def beats(flit):
    words = []
    for beat in range(4):
        word = 0
        for i in range(512):
            word |= flit[512 * beat + i] << i
        words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", default="tests/cases/rx_crc_flits.hex")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # (note, fill, flipped range)
    plan = [("zeros", 0, None), ("ones", 1, None)]
    for _ in range(16):
        plan.append(("good", None, None))
    for _ in range(12):
        plan.append(("bit flipped in the covered bits", None, (0, 1936)))
    for _ in range(6):
        plan.append(("bit flipped in the CRC", None, (1936, 2000)))
    for _ in range(6):
        plan.append(("bit flipped in the FEC bytes", None, (2000, 2048)))
    rng.shuffle(plan)

    rule = "// " + "-" * 76
    lines = [rule, "// rx_crc_flits.hex : CRC cases, written by tests/unit/rx_crc/crc_cases.py", rule]
    for number, (note, fill, flipped) in enumerate(plan):
        flit = make_flit(rng, fill)
        if flipped is not None:
            flit[rng.randrange(*flipped)] ^= 1
        good = crc64(flit[:1936]) == sum(flit[1936 + j] << j for j in range(64))
        lines.append("// flit %d: %s" % (number, note))
        for word in beats(flit):
            lines.append("%0128x" % word)
        lines.append("%d" % good)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
