#!/usr/bin/env python3
"""Broken copies of the hand-off views, on which their checks must fail."""

import argparse
import re
import sys


def move_pin(text, pin, offset):
    """The LEF with the first shape of one pin moved up by offset microns."""
    start = text.index(f"  PIN {pin}\n")
    match = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;").search(text, start)
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left} {bottom + offset:.3f} {right} {top + offset:.3f} ;"
    return text[:match.start()] + moved + text[match.end():]


def drop_net(text, count):
    """The SPEF without the count-th net that has a load, its whole *D_NET block."""
    seen = 0
    position = 0
    while True:
        start = text.index("*D_NET ", position)
        end = text.index("*END", start) + len("*END")
        block = text[start:end]
        if "*CONN" in block and block.count("\n*I ") + block.count("\n*P ") >= 2:
            seen += 1
            if seen == count:
                return text[:start] + text[end:]
        position = end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef_pin", "spef_net"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--pin", default="rc_in[5]")
    parser.add_argument("--offset", type=float, default=2.0)
    parser.add_argument("--net", type=int, default=1000, help="which loaded net goes")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text = move_pin(text, args.pin, args.offset) if args.kind == "lef_pin" else drop_net(text, args.net)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
