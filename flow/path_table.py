#!/usr/bin/env python3
"""Table of the worst setup paths in a timing report: slack, cell and wire delay, clock arrivals."""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s*(\((\S+)\))?")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise SystemExit(f"path from {start} has no slack line")
        arrival, required = block.split("data arrival time", 1)
        lines = [LINE.match(line) for line in arrival.splitlines()]
        lines = [m for m in lines if m]
        edge = re.search(r"-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", block)
        launch_edge = float(edge.group(1)) if edge else 0.0
        # The data path starts at the launching pin: the register's clock pin or the input port.
        first = next((i for i, m in enumerate(lines) if m.group(3) == start or m.group(3).startswith(start + "/")
                      or (m.group(3).split("/")[0] == start.split("/")[0] and m.group(3).endswith(("/CLK", "/GATE")))),
                     None)
        if first is None:
            raise SystemExit(f"path from {start}: launching pin not found")
        # A port has no clock pin, and the first step behind it is a wire.
        from_port = lines[first].group(3) == start
        launch = None if from_port else float(lines[first].group(2)) - launch_edge
        cell = wire = 0.0
        is_cell = not from_port
        for m in lines[first + 1:]:
            if is_cell:
                cell += float(m.group(1))
            else:
                wire += float(m.group(1))
            is_cell = not is_cell
        capture = None
        capture_edge = re.findall(r"-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", required)
        for line in required.splitlines():
            m = LINE.match(line)
            if m and m.group(3).startswith(end + "/") or (m and m.group(3) == end):
                capture = float(m.group(2)) - (float(capture_edge[0]) if capture_edge else 0.0)
        yield {"start": start, "end": end, "group": group, "slack": float(slack.group(1)), "cell": cell,
               "wire": wire, "launch": launch, "capture": capture}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    found = sorted(paths(open(args.report).read()), key=lambda p: p["slack"])
    if not found:
        raise SystemExit(f"{args.report}: no path")
    print(f"{'slack':>7} {'cell':>7} {'wire':>6} {'launch':>7} {'capture':>7}  group, startpoint -> endpoint")
    for p in found[:args.count]:
        capture = f"{p['capture']:7.3f}" if p["capture"] is not None else "    n/a"
        launch = f"{p['launch']:7.3f}" if p["launch"] is not None else "    n/a"
        print(f"{p['slack']:7.3f} {p['cell']:7.3f} {p['wire']:6.3f} {launch} {capture}  "
              f"{p['group']}, {p['start']} -> {p['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
