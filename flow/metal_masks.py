#!/usr/bin/env python3
"""Layers and cuts whose shapes a metal-only change removed or added, from the changed nets'
wiring in the base DEF and in the changed DEF."""

import argparse
import re
import sys

# Cuts of the kit's vias, by the via's name
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}


def wiring(path, names):
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    found = {}
    for match in re.finditer(r"\n    - (\S+) (.*?);", text[start:], re.S):
        if match.group(1) in names:
            found[match.group(1)] = match.group(2)
    return found


def layers(body):
    """Wire layers and via cuts of one net's regular wiring."""
    used = set()
    routing = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
    for segment in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        words = segment.split()
        if not words:
            continue
        points = segment.count("(")
        if points >= 2 or "RECT" in words:
            used.add(words[0])
        via = words[-1]
        for prefix, cut in CUTS.items():
            if via.startswith(prefix):
                used.add(cut)
        match = re.match(r"via(\d)_", via)
        if match:
            used.add({"2": "via", "3": "via2", "4": "via3", "5": "via4"}[match.group(1)])
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--frozen", nargs="*", default=[], help="layers whose shapes must not change")
    args = parser.parse_args()
    names = set(open(args.nets).read().split())
    before = wiring(args.base, names)
    after = wiring(args.changed, names)
    missing = sorted(names - set(after))
    if missing:
        print("changed nets not in the changed layout: " + " ".join(missing))
        return 1
    removed = set().union(*(layers(body) for body in before.values())) if before else set()
    added = set().union(*(layers(body) for body in after.values())) if after else set()
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    print(f"changed nets: {len(names)}, {len(before)} with wiring in the base")
    print("removed on: " + ", ".join(layer for layer in order if layer in removed))
    print("added on: " + ", ".join(layer for layer in order if layer in added))
    touched = [layer for layer in order if layer in args.frozen and layer in removed | added]
    if touched:
        print("frozen layers changed: " + ", ".join(touched))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
