#!/usr/bin/env python3
"""Bit-exact reference of the Sumbawa-CAL front end: tone NCO, correlator, despreader, noise weight,
abort cause."""

import argparse
import math
import sys

import numpy as np

RECEIVERS = 16
CHIRPS = 16
TRANSMITTERS = 12
NOISE_ROWS = range(12, 16)

# Word layout of the correlation store and the despread rows: tone 1 I, tone 1 Q, tone 2 I, tone 2 Q
COMPONENTS = 4
FIELD_BITS = 24

SINE_TABLE = tuple(int(math.floor(2047.0 * math.sin(2.0 * math.pi * (j + 0.5) / 256.0) + 0.5))
                   for j in range(64))


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def phasor(phase):
    """(cos, sin) of a 16-bit phase, 12-bit signed, from phase[15:8] and the quarter-wave table."""
    angle = (phase >> 8) & 0xFF
    quadrant = angle >> 6
    index = angle & 0x3F
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[63 - index]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def tone_phasors(step, chirp_len):
    """Phasors of one chirp, one per instant: phase 0 at instant 0, `step` added per instant."""
    cos = np.empty(chirp_len, dtype=np.int64)
    sin = np.empty(chirp_len, dtype=np.int64)
    for instant in range(chirp_len):
        cos[instant], sin[instant] = phasor((instant * step) & 0xFFFF)
    return cos, sin


def round_product(value):
    """(v + 2^10) >> 11, arithmetic, for scalars or arrays."""
    return (value + 1024) >> 11


def products(i, q, cos, sin):
    """Rounded x * conj(w) for sample x = i + jq and phasor w = cos + j sin."""
    real = round_product(i * cos + q * sin)
    imag = round_product(q * cos - i * sin)
    return real, imag


def correlate_chirp(i, q, step1, step2):
    """Sums of one chirp. i, q: integer arrays [instant, receiver]. Returns [receiver, component]."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    chirp_len = i.shape[0]
    sums = np.zeros((RECEIVERS, COMPONENTS), dtype=np.int64)
    for tone, step in enumerate((step1, step2)):
        cos, sin = tone_phasors(step, chirp_len)
        real, imag = products(i, q, cos[:, None], sin[:, None])
        sums[:, 2 * tone] = real.sum(axis=0)
        sums[:, 2 * tone + 1] = imag.sum(axis=0)
    return sums


def correlate_frame(i, q, step1, step2):
    """Store contents of one frame. i, q: [chirp, instant, receiver]. Returns [chirp, receiver, component]."""
    return np.stack([correlate_chirp(i[chirp], q[chirp], step1, step2) for chirp in range(CHIRPS)])


def store_word(components):
    """96-bit store word: [23:0] tone 1 I, [47:24] tone 1 Q, [71:48] tone 2 I, [95:72] tone 2 Q."""
    word = 0
    for position, value in enumerate(components):
        word |= (int(value) & 0xFFFFFF) << (FIELD_BITS * position)
    return word


def word_fields(word):
    """The four signed 24-bit fields of a 96-bit word."""
    return [wrap(word >> (FIELD_BITS * position), FIELD_BITS) for position in range(COMPONENTS)]


def hadamard_sign(row, chirp):
    return -1 if bin(row & chirp).count("1") & 1 else 1


HADAMARD = np.array([[hadamard_sign(row, chirp) for chirp in range(CHIRPS)] for row in range(CHIRPS)],
                    dtype=np.int64)


def despread_receiver(column):
    """Despread rows of one receiver. column: [chirp, component]. Returns [row, component]."""
    raw = HADAMARD @ np.asarray(column, dtype=np.int64)
    return (raw + 8) >> 4


def noise_sum(rows):
    """N: sum of I^2 + Q^2 of both tones over rows 12 to 15."""
    noise = np.asarray(rows, dtype=np.int64)[list(NOISE_ROWS)]
    return int((noise * noise).sum())


def noise_weight(noise, noise_shift, r_min):
    """R = max(R_MIN, min(65535, N >> noise_shift)), with R_MIN = 0 taken as 1."""
    least = r_min if r_min else 1
    return max(least, min(0xFFFF, noise >> noise_shift))


def despread_frame(sums, noise_shift, r_min):
    """Per receiver: despread rows [16, 4], noise sum N and weight R."""
    result = []
    for rx in range(RECEIVERS):
        rows = despread_receiver(sums[:, rx, :])
        noise = noise_sum(rows)
        result.append({"rows": rows, "noise": noise, "weight": noise_weight(noise, noise_shift, r_min)})
    return result


def pair_values(rows):
    """Pair measurements of one receiver: [tx][tone] as complex integers (I + jQ)."""
    return [[complex(int(rows[tx][2 * tone]), int(rows[tx][2 * tone + 1])) for tone in range(2)]
            for tx in range(TRANSMITTERS)]


# STATUS[7:6] codes
ABORT_NONE = 0
ABORT_EARLY_SOF = 1
ABORT_DISABLED = 2
ABORT_SWITCH = 3


def abort_cause(switched, disabled, early_sof):
    """Code that an abort leaves in STATUS[7:6], from the causes met in its cycle. A clock switch or
    a disable ends the frame before the cycle's sample is taken, so they come before a dec_sof."""
    if switched:
        return ABORT_SWITCH
    if disabled:
        return ABORT_DISABLED
    if early_sof:
        return ABORT_EARLY_SOF
    return ABORT_NONE


def abort_cause_table():
    """Codes of all eight cases as one word, 2 bits per case at index {switched, disabled, early_sof}."""
    table = 0
    for index in range(8):
        table |= abort_cause(index & 4, index & 2, index & 1) << (2 * index)
    return table


def loopback_frame(gains, step1, step2, chirp_len, noise_rms=0.0, seed=1):
    """Samples [chirp, instant, receiver] of a loopback frame: TX k sends tone phasors with the sign of
    Hadamard row k on each chirp, gains[tx][rx] is the complex amplitude (in LSB) at tone 1 and 2."""
    rng = np.random.default_rng(seed)
    instants = np.arange(chirp_len)
    angle1 = 2.0 * np.pi * (instants * step1 % 65536) / 65536.0
    angle2 = 2.0 * np.pi * (instants * step2 % 65536) / 65536.0
    tone1 = np.exp(1j * angle1)
    tone2 = np.exp(1j * angle2)
    i = np.zeros((CHIRPS, chirp_len, RECEIVERS), dtype=np.int64)
    q = np.zeros_like(i)
    for chirp in range(CHIRPS):
        signal = np.zeros((chirp_len, RECEIVERS), dtype=complex)
        for tx in range(len(gains)):
            sign = hadamard_sign(tx, chirp)
            for rx in range(RECEIVERS):
                gain1, gain2 = gains[tx][rx]
                signal[:, rx] += sign * (gain1 * tone1 + gain2 * tone2)
        if noise_rms:
            signal += noise_rms * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
        i[chirp] = np.clip(np.round(signal.real), -2048, 2047)
        q[chirp] = np.clip(np.round(signal.imag), -2048, 2047)
    return i, q


def self_test():
    failures = []

    def check(name, condition, detail=""):
        if not condition:
            failures.append(f"{name}: {detail}")

    # Table end points and quadrant symmetry
    check("table", SINE_TABLE[0] == 25 and SINE_TABLE[63] == 2047, str(SINE_TABLE[:2]))
    check("phase 0", phasor(0) == (2047, 25), str(phasor(0)))
    check("quarter turn", phasor(0x4000) == (-25, 2047), str(phasor(0x4000)))
    check("half turn", phasor(0x8000) == (-2047, -25), str(phasor(0x8000)))
    for phase in range(0, 65536, 256):
        cos, sin = phasor(phase)
        exact = 2.0 * math.pi * ((phase >> 8) + 0.5) / 256.0
        check("phasor", abs(cos - 2047 * math.cos(exact)) <= 0.5 and abs(sin - 2047 * math.sin(exact)) <= 0.5,
              f"phase {phase:#06x}")

    # Rounding of products, half-way cases go up
    check("round", round_product(1024) == 1 and round_product(-1024) == 0 and round_product(-1025) == -1)

    # Largest product and accumulator bound at the longest chirp
    largest = max(abs(value) for cos, sin in (phasor(p) for p in range(0, 65536, 256))
                  for i, q in ((-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047))
                  for value in products(i, q, cos, sin))
    check("product bound", largest == 2895, str(largest))
    check("accumulator bound", 1024 * largest < 1 << 23, str(1024 * largest))

    # Pure tone at tone 1 gives the amplitude times 2047 / 2048 per instant, tone 2 stays small
    chirp_len = 64
    step1, step2 = 0x0800, 0x1800
    amplitude = 1000
    instants = np.arange(chirp_len)
    angle = 2.0 * np.pi * (instants * step1 % 65536 + 128) / 65536.0
    i = np.tile(np.round(amplitude * np.cos(angle)).astype(np.int64)[:, None], (1, RECEIVERS))
    q = np.tile(np.round(amplitude * np.sin(angle)).astype(np.int64)[:, None], (1, RECEIVERS))
    sums = correlate_chirp(i, q, step1, step2)
    expected = amplitude * 2047 / 2048 * chirp_len
    check("pure tone I", abs(sums[0, 0] - expected) < 0.01 * expected, f"{sums[0, 0]} vs {expected:.0f}")
    check("pure tone Q", abs(sums[0, 1]) < 0.01 * expected, str(sums[0, 1]))
    check("pure tone other", abs(sums[0, 2]) < 0.01 * expected and abs(sums[0, 3]) < 0.01 * expected,
          str(sums[0, 2:]))

    # Walsh-Hadamard transform of a unit impulse on chirp 5 gives the sign column of chirp 5
    column = np.zeros((CHIRPS, COMPONENTS), dtype=np.int64)
    column[5] = [16, -32, 160, 0]
    rows = despread_receiver(column)
    for row in range(CHIRPS):
        sign = hadamard_sign(row, 5)
        check("impulse", list(rows[row]) == [sign, -2 * sign, 10 * sign, 0], f"row {row}: {rows[row]}")

    # Row rounding: (v + 8) >> 4
    column = np.full((CHIRPS, COMPONENTS), 0, dtype=np.int64)
    column[0] = [8, 7, -8, -9]
    rows = despread_receiver(column)
    check("row rounding", list(rows[0]) == [1, 0, 0, -1], str(rows[0]))

    # A single transmitter: TX 3 on receiver 7 alone, every other row near zero
    gains = [[(0, 0)] * RECEIVERS for _ in range(TRANSMITTERS)]
    gains[3] = [(0, 0)] * RECEIVERS
    gains[3][7] = (600 + 300j, -200 + 500j)
    i, q = loopback_frame(gains, step1, step2, 16)
    sums = correlate_frame(i, q, step1, step2)
    result = despread_frame(sums, noise_shift=4, r_min=64)
    pairs = pair_values(result[7]["rows"])
    scale = 16 * 2047 / 2048
    for tone, gain in enumerate(gains[3][7]):
        measured = pairs[3][tone]
        check("single tx", abs(measured - scale * gain) < 0.02 * abs(scale * gain), f"tone {tone}: {measured}")
    for tx in range(TRANSMITTERS):
        if tx != 3:
            check("single tx leak", abs(pairs[tx][0]) < 8 and abs(pairs[tx][1]) < 8, f"tx {tx}: {pairs[tx]}")
    check("single tx other rx", np.abs(result[6]["rows"]).max() == 0, str(result[6]["rows"]))

    # Noise sum and weight on known rows
    rows = np.zeros((CHIRPS, COMPONENTS), dtype=np.int64)
    rows[12] = [3, -4, 0, 0]
    rows[15] = [0, 0, -(1 << 23), 1]
    noise = noise_sum(rows)
    check("noise sum", noise == 25 + (1 << 46) + 1, str(noise))
    check("weight clamp high", noise_weight(noise, 4, 64) == 0xFFFF)
    check("weight clamp low", noise_weight(25, 0, 64) == 64)
    check("weight r_min zero", noise_weight(0, 0, 0) == 1)
    check("weight shift", noise_weight(1 << 40, 31, 1) == 512)

    # Store word packing
    word = store_word([-1, 2, -(1 << 23), (1 << 23) - 1])
    check("word", word_fields(word) == [-1, 2, -(1 << 23), (1 << 23) - 1], hex(word))

    # Abort cause: switch over ENABLE low over an early dec_sof
    check("cause none", abort_cause(0, 0, 0) == ABORT_NONE)
    check("cause sof", abort_cause(0, 0, 1) == ABORT_EARLY_SOF)
    check("cause enable", abort_cause(0, 1, 0) == ABORT_DISABLED and abort_cause(0, 1, 1) == ABORT_DISABLED)
    check("cause switch", all(abort_cause(1, disabled, sof) == ABORT_SWITCH
                              for disabled in (0, 1) for sof in (0, 1)))
    check("cause table", abort_cause_table() == 0xFFA4, hex(abort_cause_table()))

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "failed" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
