#!/usr/bin/env python3
"""A copy of a netlist with one scan chain cut: the middle flop takes its own output as scan data."""

import argparse
import re
import sys

from trace_chains import read_netlist, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=7)
    args = parser.parse_args()

    drivers, pins = read_netlist(args.netlist)
    flops, _, _ = trace(args.chain, drivers, pins)
    victim = flops[len(flops) // 2]
    with open(args.netlist) as handle:
        text = handle.read()

    # the instance text starts at its escaped or plain name and ends at the first ");"
    name = re.escape("\\" + victim + " ") if not re.match(r"^\w+$", victim) else re.escape(victim) + r"\s"
    match = re.search(name + r".*?\);", text, re.S)
    body = match.group(0)
    own_q = re.search(r"\.Q\((\\\S+ |[^()\s]+)\s*\)", body).group(1)
    cut = re.sub(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", ".SCD(" + own_q.replace("\\", "\\\\") + ")", body)
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + cut + text[match.end():])
    print(f"chain {args.chain} cut at {victim}, flop {len(flops) // 2} of {len(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
