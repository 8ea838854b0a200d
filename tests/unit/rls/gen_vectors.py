#!/usr/bin/env python3
"""Stimulus and expected results for the RLS unit bench, from model/rls.py and model/publish.py."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import publish  # noqa: E402
import rls  # noqa: E402

# Two runs of frames, each after a restart with its own P0 and forgetting shift
SEGMENTS = ((0x4000, 6), (0x0000, 2))

FULL = (1 << 23) - 1
LEAST = -(1 << 23)


def extreme_receiver(generator):
    """Full-scale values that swing from frame to frame: at k = 2 they drive p12 into its bound."""
    values = [[(generator.choice((FULL, LEAST, 0, FULL // 2)), generator.choice((FULL, LEAST, 0))),
               (generator.choice((FULL, LEAST, 0)), generator.choice((FULL, LEAST, 0, LEAST // 2)))]
              for _ in range(rls.TRANSMITTERS)]
    return values, generator.choice((1, 65535, 64, 3000))


def scene(generator, extreme, frame, segment):
    """values[rx][tx][tone] and noise[rx] for one frame."""
    values = []
    noises = []
    for rx in range(rls.RECEIVERS):
        if segment == 1 and rx == 0:
            receiver, noise = extreme_receiver(extreme)
            values.append(receiver)
            noises.append(noise)
            continue
        silent = segment == 1 and frame == 0 and rx == 5
        full_scale = segment == 0 and frame == 1 and rx == 9
        receiver = []
        for tx in range(rls.TRANSMITTERS):
            pair = []
            for tone in range(2):
                if silent:
                    pair.append((0, 0))
                elif full_scale:
                    extreme = (1 << 23) - 1 if (tx + tone) & 1 else -(1 << 23)
                    pair.append((extreme, -extreme - 1 if tone else extreme))
                else:
                    base = ((tx * 37 + rx * 11 + tone * 5) % 97 - 48) * 4000
                    pair.append((base + generator.randint(-30000, 30000),
                                 -base // 2 + generator.randint(-30000, 30000)))
            receiver.append(pair)
        values.append(receiver)
        if silent:
            noises.append(generator.choice((0, 1)))
        else:
            noises.append(generator.choice((0, 1, 64, 700, 4000, 65535, generator.randint(0, 65535))))
    return values, noises


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the .hex files")
    parser.add_argument("--frames", type=int, default=3, help="frames per segment")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    generator = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    receivers = []
    writes = []
    words = []
    config = []
    for segment, (p0, forget_shift) in enumerate(SEGMENTS):
        filters = rls.Filters(p0=p0, forget_shift=forget_shift)
        config.append((len(receivers), p0, forget_shift))
        extreme = random.Random(6)
        for frame in range(args.frames):
            values, noises = scene(generator, extreme, frame, segment)
            for rx in range(rls.RECEIVERS):
                receivers.append((rx, noises[rx], values[rx]))
                updates = filters.receiver(rx, values[rx], noises[rx])
                writes.extend(updates)
                words.extend(publish.words(updates))

    with open(os.path.join(args.out, "receivers.hex"), "w") as handle:
        for rx, noise, values in receivers:
            line = (rx << 16) | noise
            for tone in range(2):
                for tx in range(rls.TRANSMITTERS):
                    y_i, y_q = values[tx][tone]
                    line = (line << 48) | ((y_q & 0xFFFFFF) << 24) | (y_i & 0xFFFFFF)
            handle.write(f"{line:0294x}\n")
    with open(os.path.join(args.out, "writes.hex"), "w") as handle:
        for write in writes:
            handle.write(f"{(write.pair << 160) | write.record.bits():042x}\n")
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        for value in words:
            handle.write(f"{value:016x}\n")
    with open(os.path.join(args.out, "config.hex"), "w") as handle:
        handle.write(f"{len(receivers):08x}\n{len(writes):08x}\n{len(words):08x}\n")
        for first, p0, forget_shift in config:
            handle.write(f"{first:08x}\n{p0:08x}\n{forget_shift:08x}\n")
    flags = [0, 0, 0, 0]
    for write in writes:
        for bit in range(4):
            flags[bit] += (write.flags >> bit) & 1
    print(f"{len(receivers)} receivers, {len(writes)} writes, {len(words)} words, flag counts {flags}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
