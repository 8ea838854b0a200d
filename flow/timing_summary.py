#!/usr/bin/env python3
"""One table of the worst slack of every path group, over the modes and corners of the reports."""

import argparse
import os
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                slacks[fields[0]] = (fields[1], fields[3])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the slack_MODE_CORNER.txt files")
    parser.add_argument("--modes", required=True, help="the modes, separated by spaces")
    parser.add_argument("--source", required=True, help="the layout the reports were made on, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Setup counts at the slow corner, hold at both
    columns = []
    for mode in args.modes.split():
        columns += [(mode, "ss", 0, "setup"), (mode, "ss", 1, "hold"), (mode, "ff", 1, "hold")]
    tables = {}
    for mode, corner, _, _ in columns:
        path = os.path.join(args.folder, f"slack_{mode}_{corner}.txt")
        if not os.path.exists(path):
            sys.exit(f"timing_summary: no {path}")
        tables[(mode, corner)] = read_slacks(path)
    groups = []
    for table in tables.values():
        groups += [group for group in table if group not in groups]

    lines = [f"Worst slack in ns of every path group of sumbawa_cal, {args.source}", "",
             "%-14s" % "group" + "".join("%12s" % mode for mode, _, _, _ in columns),
             "%-14s" % "" + "".join("%12s" % f"{check} {corner}" for _, corner, _, check in columns)]
    worst = {}
    for group in groups:
        row = "%-14s" % group
        for mode, corner, index, check in columns:
            value = tables[(mode, corner)].get(group, ("-", "-"))[index]
            row += "%12s" % value
            if value != "-":
                worst[(mode, corner, check)] = min(float(value), worst.get((mode, corner, check), float("inf")))
        lines.append(row)
    lines.append("")
    lines.append("%-14s" % "worst" + "".join("%12s" % ("%.3f" % worst[(mode, corner, check)]
                                                        if (mode, corner, check) in worst else "-")
                                              for mode, corner, _, check in columns))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
