#!/usr/bin/env python3
"""Failing setup endpoints of flow/grade_paths.tcl, by path class and by unit.

For each class (register to register by the endpoint's unit, crossings from another clock, SRAM
read data, SRAM inputs, clock-gate enables, ports): the number of endpoints below the slack bound, the worst slack, the
logic depth and the cell and wire delay of the worst path, the deepest path, and whether cell or
wire delay is the larger share summed over the class's paths.
"""

import argparse
import collections
import csv
import sys

CLASSES = ["reg", "crossing", "sram_read", "sram_in", "gate", "in_port", "out_port"]


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and open(path).read().count("\n") < 1:
        raise SystemExit(f"{path}: no header")
    for row in rows:
        if row["class"] not in CLASSES:
            raise SystemExit(f"{path}: unknown class {row['class']!r}")
        for key in ("slack", "cell_ns", "wire_ns"):
            row[key] = float(row[key])
        row["depth"] = int(row["depth"])
    return rows


def table(rows, key, bound, names=()):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    lines = []
    for name in names:
        if name not in groups:
            lines.append((name, 0, None, None, None, None, None, "", 0.0, "", ""))
    for name, members in sorted(groups.items(), key=lambda item: min(r["slack"] for r in item[1])):
        worst = min(members, key=lambda r: r["slack"])
        failing = [r for r in members if r["slack"] < bound]
        counted = failing or [worst]
        cell = sum(r["cell_ns"] for r in counted)
        wire = sum(r["wire_ns"] for r in counted)
        share = "cell" if cell >= wire else "wire"
        lines.append((name, len(failing), worst["slack"], worst["depth"], max(r["depth"] for r in counted),
                      worst["cell_ns"], worst["wire_ns"], share, 100.0 * wire / (cell + wire) if cell + wire else 0.0,
                      worst["start"], worst["end"]))
    return lines


def show(title, lines, out):
    out.write(f"{title}\n")
    out.write(f"{'':<22} {'ends':>5} {'worst':>7} {'depth':>5} {'max':>4} {'cell':>6} {'wire':>5} "
              f"{'larger':>6} {'wire%':>5}  worst path\n")
    for name, count, slack, depth, deepest, cell, wire, share, wire_pct, start, end in lines:
        if slack is None:
            out.write(f"{name:<22} {count:>5}  none within the listed slack\n")
            continue
        out.write(f"{name:<22} {count:>5} {slack:>7.3f} {depth:>5} {deepest:>4} {cell:>6.2f} {wire:>5.2f} "
                  f"{share:>6} {wire_pct:>5.1f}  {start} -> {end}\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="the endpoint list of flow/grade_paths.tcl")
    parser.add_argument("--bound", type=float, default=0.0, help="an endpoint fails below this slack (ns)")
    args = parser.parse_args()
    rows = read(args.paths)
    if not rows:
        raise SystemExit(f"{args.paths}: no endpoint listed")
    out = sys.stdout
    failing = [r for r in rows if r["slack"] < args.bound]
    out.write(f"{len(rows)} endpoints listed, {len(failing)} below {args.bound} ns; "
              f"worst {min(r['slack'] for r in rows):.3f} ns\n")
    out.write("ends: endpoints below the bound; worst: the row's worst slack; depth: cells on the worst path;\n"
              "max: the deepest failing path; cell, wire: ns on the worst path; larger, wire%: over the failing\n"
              "paths of the row (the worst path where none fails)\n\n")
    show("By class", table(rows, lambda r: r["class"], args.bound, CLASSES), out)
    show("Register to register, by unit",
         table([r for r in rows if r["class"] == "reg"], lambda r: r["unit"], args.bound), out)
    show("Every class, by unit", table(rows, lambda r: f"{r['class']}:{r['unit']}", args.bound), out)


if __name__ == "__main__":
    main()
