#!/usr/bin/env python3
"""Stimulus and expected results for the front-end unit bench (front_tb.sv)."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import front  # noqa: E402

ENTRIES_PER_FRAME = 1 + front.RECEIVERS * 25


class Stream:
    """One word per cal_clk cycle: [11:0] i, [23:12] q, 24 valid, 25 sof, 26 enable, 27 clk_req_b,
    28 restart."""

    def __init__(self):
        self.words = []
        self.enable = 1
        self.request = 0

    def cycle(self, valid=0, sof=0, i=0, q=0, restart=0):
        self.words.append((i & 0xFFF) | (q & 0xFFF) << 12 | valid << 24 | sof << 25 | self.enable << 26
                          | self.request << 27 | restart << 28)

    def idle(self, cycles, restart_at=None):
        for index in range(cycles):
            self.cycle(restart=int(index == restart_at))

    def frame(self, i, q, chirps=front.CHIRPS, gaps=None, events=None):
        """Samples of `chirps` chirps; gaps: set of sample numbers preceded by an idle cycle;
        events: {sample number: callable} run before that sample."""
        number = 0
        for chirp in range(chirps):
            for instant in range(i.shape[1]):
                for rx in range(front.RECEIVERS):
                    if events and number in events:
                        events[number](self)
                    if gaps and number in gaps:
                        self.cycle()
                    self.cycle(1, int(number == 0), int(i[chirp, instant, rx]), int(q[chirp, instant, rx]))
                    number += 1


def random_frame(rng, chirp_len):
    shape = (front.CHIRPS, chirp_len, front.RECEIVERS)
    return rng.integers(-2048, 2048, shape), rng.integers(-2048, 2048, shape)


def scene_frame(rng, chirp_len, step1, step2):
    gains = [[(complex(*rng.uniform(-75, 75, 2)), complex(*rng.uniform(-75, 75, 2)))
              for _ in range(front.RECEIVERS)] for _ in range(front.TRANSMITTERS)]
    return front.loopback_frame(gains, step1, step2, chirp_len, noise_rms=20.0, seed=int(rng.integers(1 << 30)))


def extreme_frame(chirp_len, step1):
    """Samples that keep tone 1's real product at its largest, so the sums approach their bound."""
    i = np.empty((front.CHIRPS, chirp_len, front.RECEIVERS), dtype=np.int64)
    q = np.empty_like(i)
    for instant in range(chirp_len):
        cos, sin = front.phasor((instant * step1) & 0xFFFF)
        i[:, instant, :] = 2047 if cos >= 0 else -2048
        q[:, instant, :] = 2047 if sin >= 0 else -2048
    # Chirp signs of TX 0 and TX 13 so that row 0 and noise row 13 both collect the full sum
    for chirp in range(front.CHIRPS):
        if front.hadamard_sign(13, chirp) < 0:
            i[chirp, :, 8:] = -1 - i[chirp, :, 8:]
            q[chirp, :, 8:] = -1 - q[chirp, :, 8:]
    return i, q


def expected_entries(i, q, config, release_delay):
    sums = front.correlate_frame(i, q, config["step1"], config["step2"])
    entries = [release_delay]
    for result in front.despread_frame(sums, config["noise_shift"], config["r_min"]):
        rows = result["rows"]
        for tx in range(front.TRANSMITTERS):
            for tone in range(2):
                real = int(rows[tx][2 * tone]) & 0xFFFFFF
                imag = int(rows[tx][2 * tone + 1]) & 0xFFFFFF
                entries.append(imag << 24 | real)
        entries.append(result["weight"])
    return entries


def basic_case(rng):
    """Short chirps: gaps, scene frames, every kind of abort, an overrun pair and a restart."""
    config = {"chirp_len": 19, "step1": 0x1234, "step2": 0xC5A7, "noise_shift": 20, "r_min": 0}
    length = config["chirp_len"]
    stream = Stream()
    expected = []
    counts = {"frames": 0, "aborts": 0, "overruns": 0}

    def complete(i, q, delay=40):
        expected.extend(expected_entries(i, q, config, delay))
        counts["frames"] += 1

    stream.idle(20)

    # Random samples with idle cycles between some of them
    i, q = random_frame(rng, length)
    gaps = set(int(n) for n in rng.integers(1, i.size, 60))
    stream.frame(i, q, gaps=gaps)
    complete(i, q)

    # Loopback scene, back to back
    i, q = scene_frame(rng, length, config["step1"], config["step2"])
    stream.frame(i, q)
    complete(i, q)

    # Short frame: the next dec_sof comes after five chirps
    i, q = random_frame(rng, length)
    stream.frame(i, q, chirps=5)
    counts["aborts"] += 1
    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q)

    # ENABLE falls for 30 cycles in mid-frame: the rest of the frame is ignored
    def disable(target):
        target.enable = 0
        target.idle(30)
        target.enable = 1

    i, q = random_frame(rng, length)
    stream.frame(i, q, events={1000: disable})
    counts["aborts"] += 1

    # A dec_sof while disabled starts nothing
    stream.enable = 0
    i, q = random_frame(rng, length)
    stream.frame(i, q, chirps=2)
    stream.enable = 1
    stream.idle(7)
    i, q = scene_frame(rng, length, config["step1"], config["step2"])
    stream.frame(i, q)
    complete(i, q)

    # Clock request changes in mid-frame: the rest of the frame is ignored
    def toggle(target):
        target.request ^= 1

    i, q = random_frame(rng, length)
    stream.frame(i, q, events={1500: toggle})
    counts["aborts"] += 1
    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q)

    # A change seen in the same cycle as the next dec_sof aborts the frame in flight once and the
    # new frame is taken
    i, q = random_frame(rng, length)
    stream.frame(i, q, chirps=4)
    counts["aborts"] += 1
    stream.request ^= 1
    stream.idle(1)
    i, q = scene_frame(rng, length, config["step1"], config["step2"])
    stream.frame(i, q)
    complete(i, q)

    # A change with no frame in flight aborts nothing
    stream.request ^= 1
    stream.idle(10)

    # Slow updates: the two frames after the next one find their bank still full and are dropped
    # A restart during the slow frame's updates must also go ahead of the waiting frame
    def restart(target):
        target.cycle(restart=1)

    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q, delay=700)
    i, q = random_frame(rng, length)
    stream.frame(i, q, events={2000: restart})
    complete(i, q)
    for _ in range(2):
        i, q = random_frame(rng, length)
        stream.frame(i, q)
        counts["overruns"] += 1
    i, q = scene_frame(rng, length, config["step1"], config["step2"])
    stream.frame(i, q)
    complete(i, q)

    # Restart before the despreader starts on the finished bank: the clear goes first
    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q)
    stream.idle(40, restart_at=1)

    # Restart after the despreader has started but before the first receiver is presented: the
    # clear waits for the frame's last update
    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q, delay=60)
    stream.idle(300, restart_at=30)
    i, q = random_frame(rng, length)
    stream.frame(i, q)
    complete(i, q)
    stream.idle(200)
    return config, stream, expected, counts


def extreme_case(rng):
    """Longest chirp with samples that drive the sums near their bound."""
    config = {"chirp_len": 1024, "step1": 0x0800, "step2": 0x1800, "noise_shift": 31, "r_min": 64}
    stream = Stream()
    expected = []
    stream.idle(20)
    i, q = extreme_frame(config["chirp_len"], config["step1"])
    stream.frame(i, q)
    expected.extend(expected_entries(i, q, config, 10))
    stream.idle(200)
    sums = front.correlate_frame(i, q, config["step1"], config["step2"])
    print(f"extreme case: largest sum {int(np.abs(sums).max())}, bound {1024 * 2895}")
    return config, stream, expected, {"frames": 1, "aborts": 0, "overruns": 0}


def write(directory, config, stream, expected, counts):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for value in (config["chirp_len"], config["step1"], config["step2"], config["noise_shift"],
                      config["r_min"], len(stream.words), len(expected) // ENTRIES_PER_FRAME,
                      counts["frames"], counts["aborts"], counts["overruns"]):
            handle.write(f"{value:x}\n")
    with open(os.path.join(directory, "stream.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in stream.words)
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.writelines(f"{entry:012x}\n" for entry in expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=("basic", "extreme"))
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    build = basic_case if args.case == "basic" else extreme_case
    config, stream, expected, counts = build(rng)
    write(args.directory, config, stream, expected, counts)
    print(f"{args.case}: {len(stream.words)} cycles, {len(expected) // ENTRIES_PER_FRAME} frames, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
