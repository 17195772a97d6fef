#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crc64_matrix.py : generates the CRC-64 XOR matrices as Verilog
# ----------------------------------------------------------------------------
"""Write rtl/rx_crc_matrix.v from the bit-serial CRC-64 of the flit.

The matrices are found by running the bit-serial CRC on unit vectors, and
the result is checked against the serial CRC on random flits before the
file is written. Inputs are taken four at a time, and every XOR of two or
more bits of a group is built once and shared between the outputs.
"""

import argparse
import random
import sys

POLY = 0x42F0E1EBA9EA3693
WIDTH = 64
ONES = (1 << WIDTH) - 1

BEAT_BITS = 512
LAST_BEAT_BITS = 400          # flit bits 1536..1935 lie in beat 3
CRC_OFFSET = 400              # flit bits 1936..1999 in beat 3
FLIT_CRC_BITS = 1936
GROUP = 4


# ---------------------------------------------------------------- reference

def crc64_serial(bits, state=ONES):
    """Bit-serial CRC over a list of bits, without the final inversion."""
    for bit in bits:
        feedback = ((state >> (WIDTH - 1)) & 1) ^ bit
        state = (state << 1) & ONES
        if feedback:
            state ^= POLY
    return state


def flit_crc(flit_bits):
    """CRC of a flit as it stands in flit bits 1936..1999."""
    return crc64_serial(flit_bits[:FLIT_CRC_BITS]) ^ ONES


def int_bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


# ---------------------------------------------------------------- matrices

def data_columns(count):
    """Contribution of each data bit of a block of count bits, state 0."""
    columns = []
    for i in range(count):
        bits = [0] * count
        bits[i] = 1
        columns.append(crc64_serial(bits, 0))
    return columns


def state_columns(count):
    """Effect of each state bit after count zero data bits."""
    return [crc64_serial([0] * count, 1 << k) for k in range(WIDTH)]


def apply(columns, value):
    result = 0
    for i, column in enumerate(columns):
        if (value >> i) & 1:
            result ^= column
    return result


# ---------------------------------------------------------------- self-check

def check_matrices(data_cols, state_cols, check_cols, check_const, trials):
    """The pipelined form gives the serial verdict on random flits."""
    rng = random.Random(1)
    for trial in range(trials):
        flit = [rng.getrandbits(1) for _ in range(4 * BEAT_BITS)]
        good = trial % 2 == 0
        crc = flit_crc(flit)
        if not good:
            crc ^= 1 << rng.randrange(WIDTH)
        for j in range(WIDTH):
            flit[FLIT_CRC_BITS + j] = (crc >> j) & 1

        state = ONES
        for beat in range(4):
            word = 0
            for i in range(BEAT_BITS):
                word |= flit[beat * BEAT_BITS + i] << i
            received = (word >> CRC_OFFSET) & ONES
            if beat == 3:
                word &= (1 << LAST_BEAT_BITS) - 1
            state = apply(state_cols, state) ^ apply(data_cols, word)
        verdict = state == apply(check_cols, received) ^ check_const
        if verdict != good:
            raise SystemExit("matrix check failed on trial %d" % trial)


# ---------------------------------------------------------------- Verilog

class Matrix:
    """One linear map, built from shared XORs of four-bit groups.

    Bit g of the lane vector SOURCE_i is input bit 4g+i. A term vector
    SOURCE_p holds, for every group, the XOR of the group bits in pattern p,
    so each output is a masked XOR of at most 15 term vectors. The vector
    form keeps simulation models small, and synthesis shares the terms.
    """

    def __init__(self, name, source, columns, invert):
        self.name = name
        self.source = source
        self.columns = columns
        self.invert = invert
        self.groups = len(columns) // GROUP

    def patterns(self, k):
        """Pattern of each group in output k."""
        result = [0] * self.groups
        for i, column in enumerate(self.columns):
            if (column >> k) & 1:
                result[i // GROUP] |= 1 << (i % GROUP)
        return result

    def term(self, pattern):
        return "%s_%x" % (self.source, pattern)

    def wires(self):
        width = self.groups
        lines = []
        for lane in range(GROUP):
            bits = ["%s[%d]" % (self.source, GROUP * g + lane) for g in reversed(range(width))]
            lines.append("  wire [%d:0] %s = {%s};" % (width - 1, self.term(1 << lane), ", ".join(bits)))

        # A term of three or four bits reuses the pair of its two lowest bits.
        for pattern in range(1, 1 << GROUP):
            if pattern & (pattern - 1) == 0:
                continue
            low = pattern & -pattern
            pair = low | ((pattern ^ low) & -(pattern ^ low))
            rest = pattern ^ pair
            left, right = (low, pattern ^ low) if rest == 0 else (pair, rest)
            lines.append("  wire [%d:0] %s = %s ^ %s;" % (width - 1, self.term(pattern),
                                                         self.term(left), self.term(right)))
        return lines

    def outputs(self):
        width = self.groups
        lines = []
        for k in range(WIDTH):
            patterns = self.patterns(k)
            parts = []
            for pattern in range(1, 1 << GROUP):
                mask = sum(1 << g for g in range(width) if patterns[g] == pattern)
                if mask:
                    parts.append("(%s & %d'h%0*x)" % (self.term(pattern), width, width // 4, mask))
            operator = "~^" if (self.invert >> k) & 1 else "^"
            lines.append("  assign %s[%d] = %s(%s);" % (self.name, k, operator, " ^ ".join(parts)))
        return lines


def verilog(matrices):
    rule = "// " + "-" * 76
    out = [
        rule,
        "// rx_crc_matrix.v : CRC-64 XOR matrices, generated by scripts/crc64_matrix.py",
        rule,
        "module rx_crc_matrix (",
        "  input  wire [511:0] data,",
        "  input  wire [63:0]  state,",
        "  input  wire [63:0]  received,",
        "  output wire [63:0]  data_part,",
        "  output wire [63:0]  state_part,",
        "  output wire [63:0]  check",
        ");",
    ]
    titles = {
        "data_part": "data contribution of one beat",
        "state_part": "state advanced over one beat",
        "check": "received CRC advanced over the masked tail",
    }
    for matrix in matrices:
        out.append("")
        out.append("  // %s" % titles[matrix.name])
        out.extend(matrix.wires())
        out.append("")
        out.extend(matrix.outputs())
    out.append("")
    out.append("endmodule")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-o", "--output", default="rtl/rx_crc_matrix.v")
    parser.add_argument("--trials", type=int, default=20)
    args = parser.parse_args()

    data_cols = data_columns(BEAT_BITS)
    state_cols = state_columns(BEAT_BITS)

    # The masked tail of beat 3 advances the flit's state by 112 zero bits,
    # so the received CRC is compared after the same advance.
    tail = BEAT_BITS - LAST_BEAT_BITS
    check_cols = state_columns(tail)
    check_const = apply(check_cols, ONES)

    check_matrices(data_cols, state_cols, check_cols, check_const, args.trials)

    matrices = [
        Matrix("data_part", "data", data_cols, 0),
        Matrix("state_part", "state", state_cols, 0),
        Matrix("check", "received", check_cols, check_const),
    ]
    with open(args.output, "w") as handle:
        handle.write(verilog(matrices))
    return 0


if __name__ == "__main__":
    sys.exit(main())
