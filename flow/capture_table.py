#!/usr/bin/env python3
"""Sums the capture report's endpoints by tree, class and unit: how many, how many fail, and the worst slack."""

import argparse
import collections
import re
import sys


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("check\tslack"):
        sys.exit(f"capture_table: {path} has no header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 9:
            sys.exit(f"capture_table: {path} line {number} has {len(fields)} fields, not 9")
        check, slack, cls, pin, from_tree, to_tree, unit, start, end = fields
        pin = re.sub(r"\[\d+\]", "", pin)
        rows.append(dict(check=check, slack=float(slack), cls=cls, pin=pin, from_tree=tree_name(from_tree),
                         to_tree=tree_name(to_tree), unit=unit, start=start, end=end))
    return rows


def tree_name(name):
    # The trim buffers of the cal_clk leaves belong to the cal_clk tree.
    return "cal_clk.trim" if name.startswith("cal_clk_trim_") else name


def read_trees(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("tree\tsinks"):
        sys.exit(f"capture_table: {path} has no header")
    trees = collections.OrderedDict()
    unclocked = []
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "no arrival":
            unclocked.append(fields[1])
            continue
        name, sinks, early, mean, late = fields
        entry = trees.setdefault(tree_name(name), [0, float("inf"), 0.0, float("-inf")])
        entry[0] += int(sinks)
        entry[1] = min(entry[1], float(early))
        entry[2] += float(mean) * int(sinks)
        entry[3] = max(entry[3], float(late))
    return trees, unclocked


def group(rows, keys):
    table = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: row["slack"]):
        key = tuple(row[name] for name in keys)
        entry = table.setdefault(key, [0, 0, row["slack"]])
        entry[0] += 1
        entry[1] += row["slack"] < 0
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corners", nargs="+", help="CORNER=REPORT pairs, for example ss=capture_ss.tsv")
    args = parser.parse_args()

    out = []
    for item in args.corners:
        corner, path = item.split("=", 1)
        rows = read_rows(path)
        trees, unclocked = read_trees(path + ".trees")
        out.append(f"Capture at {corner}: clock insertion by tree, ns")
        out.append(f"  {'tree':<16}{'sinks':>7}{'earliest':>10}{'mean late':>11}{'latest':>9}")
        for name, (sinks, early, total, late) in trees.items():
            out.append(f"  {name:<16}{sinks:>7}{early:>10.3f}{total / sinks:>11.3f}{late:>9.3f}")
        for pin in unclocked:
            out.append(f"  no arrival: {pin}")
        for check in ("setup", "hold"):
            selected = [row for row in rows if row["check"] == check]
            failing = sum(row["slack"] < 0 for row in selected)
            worst = min((row["slack"] for row in selected), default=None)
            out.append("")
            out.append(f"Capture {check} at {corner}: {len(selected)} endpoints listed, {failing} failing"
                       + (f", worst {worst:.3f} ns" if worst is not None else ""))
            if not selected:
                continue
            out.append(f"  {'from tree':<15}{'to tree':<15}{'class':<11}{'pin':<9}"
                       f"{'listed':>7}{'failing':>8}{'worst ns':>10}")
            for (from_tree, to_tree, cls, pin), (count, fails, slack) in group(
                    selected, ("from_tree", "to_tree", "cls", "pin")).items():
                out.append(f"  {from_tree:<15}{to_tree:<15}{cls:<11}{pin:<9}{count:>7}{fails:>8}{slack:>10.3f}")
            if failing:
                out.append(f"  Failing endpoints by unit:")
                for (unit, cls, pin), (count, fails, slack) in group(
                        [row for row in selected if row["slack"] < 0], ("unit", "cls", "pin")).items():
                    out.append(f"  {unit:<15}{cls:<11}{pin:<9}{fails:>8}{slack:>10.3f}")
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
