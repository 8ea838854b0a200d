#!/usr/bin/env python3
"""Bit-exact reference of the Sumbawa-CAL publish unit: gain rounding, CORDIC delay, 64-bit words."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rls  # noqa: E402

ITERATIONS = 16
ANGLE_BITS = 19
NORMAL_BITS = 19

# atan(2^-i) in units of 2^-19 turn
ATAN_TABLE = tuple(int(math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS) + 0.5))
                   for i in range(ITERATIONS))


def normalize(x, y):
    """Shift a folded vector (x >= 0) left until the larger part fills bit 24, keep bits [25:7]."""
    magnitude = x | (y if y >= 0 else ~y)
    shift = 25 - magnitude.bit_length() if magnitude else 0
    return (x << shift) >> 7, (y << shift) >> 7


def angle(x, y):
    """Binary angle of x + jy (25-bit parts) in units of 2^-19 turn, by vectoring CORDIC."""
    turn = 0
    if x < 0:
        x, y, turn = -x, -y, 1 << (ANGLE_BITS - 1)
    x, y = normalize(x, y)
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, turn = x + (y >> i), y - (x >> i), turn + ATAN_TABLE[i]
        else:
            x, y, turn = x - (y >> i), y + (x >> i), turn - ATAN_TABLE[i]
    return turn & ((1 << ANGLE_BITS) - 1)


def delay(record):
    """Angle of z = (g + s) * conj(g - s), 2^16 per turn, as the difference of the two angles."""
    upper = angle(record.g_i + record.s_i, record.g_q + record.s_q)
    lower = angle(record.g_i - record.s_i, record.g_q - record.s_q)
    shift = ANGLE_BITS - 16
    return ((upper - lower + (1 << (shift - 1))) >> shift) & 0xFFFF


def gain(value):
    """g rounded to 18 bits: (g + 32) >> 6, saturated."""
    return rls.saturate((value + 32) >> 6, 18)


def word(pair, record, flags):
    """gd_data: [63:56] pair, [55:38] gain I, [37:20] gain Q, [19:4] delay, [3:0] flags."""
    return ((pair << 56) | ((gain(record.g_i) & 0x3FFFF) << 38) | ((gain(record.g_q) & 0x3FFFF) << 20)
            | (delay(record) << 4) | (flags & 0xF))


def words(writes):
    """Published words, in order, from the state writes (rls.Update): one per tone-2 write."""
    return [word(write.pair, write.record, write.flags) for write in writes if write.tone == 1]


def fields(value):
    """Split a 64-bit word into (pair, gain I, gain Q, delay, flags)."""
    return ((value >> 56) & 0xFF, rls.wrap(value >> 38, 18), rls.wrap(value >> 20, 18),
            (value >> 4) & 0xFFFF, value & 0xF)


def self_test():
    failures = []

    def check(name, condition, detail=""):
        if not condition:
            failures.append(f"{name}: {detail}")

    generator = random.Random(11)
    worst = 0.0
    for magnitude in (3, 200, 5000, 1 << 16, 1 << 23):
        for _ in range(3000):
            phase = generator.uniform(-math.pi, math.pi)
            radius = generator.uniform(0.6, 1.0) * magnitude
            x = int(round(radius * math.cos(phase)))
            y = int(round(radius * math.sin(phase)))
            if x == 0 and y == 0:
                continue
            exact = math.atan2(y, x) / (2.0 * math.pi) * (1 << ANGLE_BITS)
            error = (angle(x, y) - exact + (1 << 18)) % (1 << 19) - (1 << 18)
            worst = max(worst, abs(error) / 8.0)
    check("cordic", worst < 1.0, f"worst error {worst:.2f} LSB of 2^-16 turn")

    extremes = [(-(1 << 24), -(1 << 24)), ((1 << 24) - 1, 0), (0, -(1 << 24)), (1, 0), (-1, 0)]
    for x, y in extremes:
        exact = math.atan2(y, x) / (2.0 * math.pi) * (1 << ANGLE_BITS)
        error = (angle(x, y) - exact + (1 << 18)) % (1 << 19) - (1 << 18)
        check(f"cordic {x},{y}", abs(error) < 8, f"{error}")

    # delay of a known pair: tone 1 = g + s leads tone 0 = g - s by 30 degrees
    lower = 150000 * cmath.exp(0.4j)
    upper = 140000 * cmath.exp(0.4j + 1j * math.pi / 6)
    g = (upper + lower) / 2
    s = (upper - lower) / 2
    record = rls.Record(round(g.real), round(g.imag), round(s.real), round(s.imag))
    expected = round(65536 / 12)
    check("delay", abs(delay(record) - expected) <= 2, f"{delay(record)} against {expected}")

    value = word(0xB5, record, 0x9)
    pair, gain_i, gain_q, code, flags = fields(value)
    check("word", (pair, gain_i, gain_q, code, flags) == (0xB5, gain(record.g_i), gain(record.g_q),
                                                          delay(record), 0x9), hex(value))
    check("gain saturate", gain((1 << 23) - 1) == (1 << 17) - 1 and gain(-(1 << 23)) == -(1 << 17))
    check("restart word", delay(rls.restart_record(0x4000)) == 0)

    for failure in failures:
        print("FAIL", failure)
    print("self-test:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
