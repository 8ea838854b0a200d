#!/usr/bin/env python3
"""Bit-exact reference of the Sumbawa-CAL RLS filters: a state record per pair, two updates a frame."""

import argparse
import random
import sys
from dataclasses import dataclass

TRANSMITTERS = 12
RECEIVERS = 16
PAIRS = TRANSMITTERS * RECEIVERS

SEED_BITS = 7
GAIN_BITS = 17
GAIN_MAX = (1 << GAIN_BITS) - 1

# Reciprocal seeds in Q0.17 for a mantissa m in [2^17, 2^18), indexed by m[16:10], taken at the
# middle of each interval
SEED_MIDDLES = tuple((1 << 17) + (2 * index + 1) * (1 << 9) for index in range(1 << SEED_BITS))
SEED_TABLE = tuple(((1 << 35) + middle) // (2 * middle) for middle in SEED_MIDDLES)


def saturate(value, bits):
    """Clamp to the range of a signed `bits`-bit number."""
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    """value / 2^shift rounded half up, arithmetic."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


@dataclass(frozen=True)
class Record:
    """One pair's state: gain g, slope s (signed 24-bit) and the Hermitian P."""
    g_i: int = 0
    g_q: int = 0
    s_i: int = 0
    s_q: int = 0
    p11: int = 0
    p22: int = 0
    p12_i: int = 0
    p12_q: int = 0

    FIELDS = (("g_i", 24, True), ("g_q", 24, True), ("s_i", 24, True), ("s_q", 24, True),
              ("p11", 16, False), ("p22", 16, False), ("p12_i", 16, True), ("p12_q", 16, True))

    def bits(self):
        """The 160-bit record as stored: g_i in [23:0] up to p12_q in [159:144]."""
        word = 0
        position = 0
        for name, width, _ in self.FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << position
            position += width
        return word

    @classmethod
    def from_bits(cls, word):
        values = {}
        position = 0
        for name, width, signed in cls.FIELDS:
            raw = (word >> position) & ((1 << width) - 1)
            values[name] = wrap(raw, width) if signed else raw
            position += width
        return cls(**values)


def restart_record(p0):
    """Record written by a restart: g = s = 0, p11 = p22 = P0 (0 taken as 1), p12 = 0."""
    p0 = p0 if p0 else 1
    return Record(p11=p0, p22=p0)


def reciprocal(variance):
    """1 / S for 1 <= S < 2^18 as (x1, n) with 1 / S = x1 * 2^-(17 + n)."""
    assert 1 <= variance < (1 << 18)
    exponent = variance.bit_length() - 1
    mantissa = variance << (17 - exponent)
    seed = SEED_TABLE[(mantissa >> 10) & ((1 << SEED_BITS) - 1)]
    error = round_shift((1 << 34) - mantissa * seed, 4)
    assert -(1 << 23) <= error < (1 << 23)
    refined = seed + round_shift(seed * error, 30)
    return min(refined, GAIN_MAX), exponent


def gain(numerator, inverse, exponent):
    """numerator / S in Q0.17, from the reciprocal (x1, n)."""
    return min(round_shift(numerator * inverse, exponent), GAIN_MAX)


def forget(value, shift):
    """P + (P >> k), arithmetic."""
    return value + (value >> shift)


FLAG_INNOVATION = 1
FLAG_STATE = 2
FLAG_FLOOR = 4
FLAG_BOUND = 8


def update(record, y_i, y_q, tone, noise, forget_shift):
    """One RLS update with regressor [1, d] and noise weight R.

    tone is 0 for tone 1 (d = -1) and 1 for tone 2 (d = +1). Returns the new record and the flags:
    innovation clipped, g or s saturated, p11 or p22 held at the floor 2^k, p12 bounded by
    min(p11, p22). The record must keep |p12| <= min(p11, p22), as restart values and updates do."""
    d = 1 if tone else -1
    a, b, c = record.p11, record.p22, record.p12_i
    weight = max(noise, 1)
    flags = 0

    # innovation variance and its reciprocal
    u = a + d * c
    w = b + d * c
    assert u >= 0 and w >= 0
    variance = u + w + weight
    inverse, exponent = reciprocal(variance)
    k1 = gain(u, inverse, exponent)
    k2 = gain(w, inverse, exponent)

    # innovation
    error = []
    for y, g, s in ((y_i, record.g_i, record.s_i), (y_q, record.g_q, record.s_q)):
        raw = y - g - d * s
        clipped = saturate(raw, 24)
        if clipped != raw:
            flags |= FLAG_INNOVATION
        error.append(clipped)

    # state correction
    corrected = []
    for value, k, sign, e in ((record.g_i, k1, 1, error[0]), (record.g_q, k1, 1, error[1]),
                              (record.s_i, k2, d, error[0]), (record.s_q, k2, d, error[1])):
        raw = value + sign * round_shift(e * k, 17)
        kept = saturate(raw, 24)
        if kept != raw:
            flags |= FLAG_STATE
        corrected.append(kept)

    # covariance, forgetting, floor and bound
    floor = 1 << forget_shift
    diagonal = []
    for value, numerator, k in ((a, u, k1), (b, w, k2)):
        forgotten = max(0, min(0xFFFF, forget(value - round_shift(numerator * k, 17), forget_shift)))
        if forgotten < floor:
            flags |= FLAG_FLOOR
        diagonal.append(max(forgotten, floor))
    cross = saturate(forget(c - d * round_shift(u * k2, 17), forget_shift), 16)
    bound = min(diagonal)
    bounded = max(-bound, min(bound, cross))
    if bounded != cross:
        flags |= FLAG_BOUND

    new = Record(corrected[0], corrected[1], corrected[2], corrected[3],
                 diagonal[0], diagonal[1], bounded, 0)
    return new, flags


@dataclass
class Update:
    """One state write: the pair, the tone, the record written and its flags."""
    pair: int
    tone: int
    record: Record
    flags: int


class Filters:
    """The 192 pair records and the update order of the engine."""

    def __init__(self, p0=0x4000, forget_shift=6):
        self.forget_shift = forget_shift
        self.records = [restart_record(p0)] * PAIRS

    def restart(self, p0, forget_shift=None):
        """All records to the restart values, and optionally a new forgetting shift."""
        self.records = [restart_record(p0)] * PAIRS
        if forget_shift is not None:
            self.forget_shift = forget_shift

    def receiver(self, rx, values, noise):
        """Updates of one receiver: tone 1 on transmitters 0 to 11, then tone 2 on the same 12.

        values[tx][tone] (tone 0 or 1) is the despread pair value, (I, Q) or complex; noise is R
        from the despreader. Returns the list of Update in write order."""
        writes = []
        for tone in (0, 1):
            for tx in range(TRANSMITTERS):
                value = values[tx][tone]
                if isinstance(value, complex):
                    y_i, y_q = int(value.real), int(value.imag)
                else:
                    y_i, y_q = value
                pair = tx * RECEIVERS + rx
                record, flags = update(self.records[pair], y_i, y_q, tone, noise, self.forget_shift)
                self.records[pair] = record
                writes.append(Update(pair, tone, record, flags))
        return writes

    def frame(self, values, noises):
        """All 384 updates of a frame: values[rx][tx][tone], noises[rx]."""
        writes = []
        for rx in range(RECEIVERS):
            writes.extend(self.receiver(rx, values[rx], noises[rx]))
        return writes


def self_test():
    failures = []

    def check(name, condition, detail=""):
        if not condition:
            failures.append(f"{name}: {detail}")

    # reciprocal over the whole range of S
    worst = 0.0
    for variance in list(range(1, 5000)) + list(range(5000, 1 << 18, 97)) + [(1 << 18) - 1]:
        inverse, exponent = reciprocal(variance)
        worst = max(worst, abs(inverse * 2.0 ** -(17 + exponent) * variance - 1.0))
    check("reciprocal", worst < 2.0 ** -15, f"relative error {worst:.3g}")

    # restart values and record layout
    record = restart_record(0x4000)
    check("restart", record.bits() == (0x4000 << 96) | (0x4000 << 112), hex(record.bits()))
    check("restart p0 zero", restart_record(0).p11 == 1)
    sample = Record(-1, 2, -3, 4, 5, 6, -7, 0)
    check("layout", Record.from_bits(sample.bits()) == sample)

    # convergence to a constant gain: tone 1 measures g - s, tone 2 g + s
    filters = Filters()
    target1 = complex(120000, -45000)
    target2 = complex(98000, 61000)
    values = [[target1, target2] for _ in range(TRANSMITTERS)]
    for _ in range(8):
        filters.receiver(3, values, 200)
    record = filters.records[5 * RECEIVERS + 3]
    g = complex(record.g_i, record.g_q)
    s = complex(record.s_i, record.s_q)
    check("converge g", abs(g - (target1 + target2) / 2) < 16, f"g = {g}")
    check("converge s", abs(s - (target2 - target1) / 2) < 16, f"s = {s}")
    check("p12 imaginary", record.p12_q == 0)

    # noisy measurements: the estimate settles near the mean
    generator = random.Random(5)
    filters = Filters(forget_shift=6)
    error = 0.0
    for frame in range(300):
        values = [[complex(round(target1.real + generator.gauss(0, 3000)),
                           round(target1.imag + generator.gauss(0, 3000))),
                   complex(round(target2.real + generator.gauss(0, 3000)),
                           round(target2.imag + generator.gauss(0, 3000)))]
                  for _ in range(TRANSMITTERS)]
        filters.receiver(0, values, 4000)
        if frame >= 200:
            record = filters.records[0]
            error = max(error, abs(complex(record.g_i, record.g_q) - (target1 + target2) / 2))
    check("noisy", error < 1500, f"worst |g error| {error:.0f}")

    # a silent receiver (y = 0, R = 1) for a frame after a restart, then a gain step: P must not
    # collapse and the filter must follow the step
    filters = Filters(p0=0x4000, forget_shift=6)
    silent = [[0j, 0j] for _ in range(TRANSMITTERS)]
    writes = filters.receiver(7, silent, 1)
    record = filters.records[7]
    check("silent floor", record.p11 >= 64 and record.p22 >= 64, str(record))
    check("silent bound", abs(record.p12_i) <= min(record.p11, record.p22), str(record))
    check("silent flags", any(write.flags & FLAG_FLOOR for write in writes))
    stepped = [[complex(-200000, 150000), complex(-180000, 170000)] for _ in range(TRANSMITTERS)]
    frames = None
    for frame in range(200):
        filters.receiver(7, stepped, 64)
        record = filters.records[7]
        g = complex(record.g_i, record.g_q)
        if abs(g - complex(-190000, 160000)) < 0.01 * abs(complex(-190000, 160000)):
            frames = frame + 1
            break
    check("gain step", frames is not None and frames <= 20, f"frames to 1%: {frames}")

    # the same after a long run of silence at R = 1 and the largest forgetting shift
    filters = Filters(p0=1, forget_shift=15)
    for _ in range(50):
        filters.receiver(2, silent, 1)
    for frame in range(3):
        filters.receiver(2, stepped, 1)
    record = filters.records[2]
    g = complex(record.g_i, record.g_q)
    check("step after silence", abs(g - complex(-190000, 160000)) < 1900, f"g = {g}")

    # saturation flags at full scale
    filters = Filters()
    full = [[complex(-(1 << 23), (1 << 23) - 1), complex((1 << 23) - 1, -(1 << 23))]
            for _ in range(TRANSMITTERS)]
    writes = filters.receiver(0, full, 1)
    opposite = [[complex((1 << 23) - 1, -(1 << 23)), complex(-(1 << 23), (1 << 23) - 1)]
                for _ in range(TRANSMITTERS)]
    writes += filters.receiver(0, opposite, 1)
    check("clip flags", any(write.flags & FLAG_INNOVATION for write in writes))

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
