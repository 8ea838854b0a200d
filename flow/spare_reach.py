#!/usr/bin/env python3
"""Longest wire that each spare cell type drives within a slew target, from its Liberty tables."""

import argparse
import json
import re
import sys


def cell_text(library, name):
    start = library.find('cell ("%s")' % name)
    if start < 0:
        raise SystemExit("no cell %s in the Liberty" % name)
    end = library.find("\n    cell (", start + 10)
    return library[start:end if end > 0 else len(library)]


def numbers(text):
    return [float(value) for value in re.findall(r"[-\d.eE]+", text)]


def tables(text, kind):
    """Each NLDM table of a kind in a cell's text as (input slews, loads, rows)."""
    found = []
    for match in re.finditer(kind + r'\s*\("[^"]*"\)\s*\{(.*?)\}', text, flags=re.S):
        body = match.group(1).replace("\\\n", " ")
        first = re.search(r'index_1\s*\("([^"]*)"\)', body)
        second = re.search(r'index_2\s*\("([^"]*)"\)', body)
        # A table of one index does not depend on the load, so it tells no reach.
        if not first or not second:
            continue
        slews = numbers(first.group(1))
        loads = numbers(second.group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, flags=re.S).group(1))
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
        found.append((slews, loads, rows))
    return found


def interpolate(points, x):
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 <= x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise ValueError("%g outside the table" % x)


def load_for_slew(table, input_slew, target):
    """Largest load at which the output slew stays within target, for a given input slew."""
    slews, loads, rows = table
    column = [interpolate(list(zip(slews, [row[index] for row in rows])), input_slew) for index in range(len(loads))]
    if column[0] > target:
        return 0.0
    for (load0, slew0), (load1, slew1) in zip(zip(loads, column), zip(loads[1:], column[1:])):
        if slew1 > target:
            return load0 + (load1 - load0) * (target - slew0) / (slew1 - slew0)
    return loads[-1]


def output_slew(found, input_slew, load):
    """Worst output slew of a cell's tables at an input slew and a load, both in the tables' units."""
    worst = 0.0
    for slews, loads, rows in found:
        column = [interpolate(list(zip(slews, [row[index] for row in rows])), min(max(input_slew, slews[0]), slews[-1]))
                  for index in range(len(loads))]
        load_in = min(max(load, loads[0]), loads[-1])
        worst = max(worst, interpolate(list(zip(loads, column)), load_in))
    return worst


def output_pins(text):
    """Output pins of a cell's text."""
    found = []
    for match in re.finditer(r'pin\s*\("(\w+)"\)\s*\{', text):
        direction = re.search(r'direction\s*:\s*"(\w+)"', text[match.end():])
        if direction and direction.group(1) == "output":
            found.append(match.group(1))
    return found


def pin_capacitances(text):
    """Input capacitance in fF of every pin and bus of a Liberty's cells in pF, by (cell, pin), the
    largest of its plain, rise and fall figures."""
    found = {}
    stack = []
    group = re.compile(r'\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r"\s*(?:rise_|fall_)?capacitance\s*:\s*([-\d.eE]+)")
    for line in text.splitlines():
        opens = line.count("{")
        if opens:
            match = group.match(line)
            stack.append((match.group(1), match.group(2).strip().strip('"')) if match else ("", ""))
            stack += [("", "")] * (opens - 1)
        else:
            match = attribute.match(line)
            if match and stack and stack[-1][0] in ("pin", "bus"):
                cells = [name for kind, name in stack if kind == "cell"]
                if cells:
                    key = (cells[-1], stack[-1][1])
                    found[key] = max(found.get(key, 0.0), float(match.group(1)) * 1000.0)
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--slew", type=float, required=True, help="slew target at the loads, ns")
    parser.add_argument("--input-slew", type=float, required=True, help="slew at the driver's input, ns")
    parser.add_argument("--wire-cap", type=float, required=True, help="routed wire capacitance, fF per um")
    parser.add_argument("--load-cap", type=float, required=True, help="pin capacitance of the loads, fF")
    parser.add_argument("--tcl", help="write the reaches as a Tcl dict")
    parser.add_argument("--json", help="write the reach of every cell of the Liberty that has tables")
    parser.add_argument("cells", nargs="*")
    args = parser.parse_args()
    library = open(args.liberty).read()
    if args.json:
        every = {}
        for name in re.findall(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', library, flags=re.M):
            text = cell_text(library, name)
            found = tables(text, "rise_transition") + tables(text, "fall_transition")
            if not found:
                continue
            load = min(load_for_slew(table, args.input_slew, args.slew) for table in found) * 1000.0
            limits = [value * 1000.0 for value in numbers(" ".join(re.findall(r"max_capacitance\s*:\s*([\d.eE-]+)", text)))]
            if limits:
                load = min(load, min(limits))
            every[name] = round(max(0.0, (load - args.load_cap) / args.wire_cap), 1)
        with open(args.json, "w") as out:
            json.dump(every, out, indent=1, sort_keys=True)
        print("spare_reach: %d cells written to %s" % (len(every), args.json))

    reaches = {}
    print("%-28s %10s %10s %10s" % ("cell", "load_fF", "limit_fF", "reach_um"))
    for name in args.cells:
        text = cell_text(library, name)
        found = tables(text, "rise_transition") + tables(text, "fall_transition")
        if not found:
            raise SystemExit("%s: no transition tables" % name)
        # The Liberty's capacitance is in pF; the weakest arc and edge decide.
        load = min(load_for_slew(table, args.input_slew, args.slew) for table in found) * 1000.0
        limits = [value * 1000.0 for value in numbers(" ".join(re.findall(r"max_capacitance\s*:\s*([\d.eE-]+)", text)))]
        if limits:
            load = min(load, min(limits))
        reach = max(0.0, (load - args.load_cap) / args.wire_cap)
        reaches[name] = reach
        print("%-28s %10.1f %10s %10.0f" % (name, load, "%.1f" % min(limits) if limits else "-", reach))
    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Written by flow/spare_reach.py from %s\n" % args.liberty)
            out.write("set metal_reach {\n")
            for name, reach in reaches.items():
                out.write("    %s %.0f\n" % (name, reach))
            out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
