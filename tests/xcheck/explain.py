#!/usr/bin/env python3
"""Log of the four-state reset check: which control outputs and registers stay unknown, and where."""

import argparse
import collections
import re
import sys


class Run:
    def __init__(self, path):
        self.outputs = []
        self.registers = []
        self.verdict = None
        self.release = None
        self.register_count = None
        with open(path, errors="replace") as handle:
            for line in handle:
                self.parse(line.rstrip("\n"))

    def parse(self, line):
        fields = line.split()
        if not fields:
            return
        if fields[0] == "UNKNOWN":
            pins = dict(field.split("=", 1) for field in fields[4:])
            self.registers.append((fields[1], fields[2], fields[3], pins))
        elif fields[0] == "XCHECK":
            if fields[1] in ("PASS", "FAIL"):
                self.verdict = line[len("XCHECK "):]
            elif re.match(r"\d+$", fields[1]) and fields[2] == "registers":
                self.register_count = int(fields[1])
            elif "unknown in" in line:
                self.outputs.append(" ".join(fields[1:]))
            elif fields[1] == "resets":
                self.release = " ".join(fields[2:])


def unit(name):
    return name.split(".")[0]


def describe(run, title, lines, detail=True):
    lines.append(title)
    lines.append("")
    if run.verdict is None:
        lines.append("  the simulation did not finish")
        lines.append("")
        return
    lines.append(f"  {run.release}")
    for output in run.outputs:
        lines.append(f"  {output}")
    if not run.outputs:
        lines.append("  every control output known in every sample")
    lines.append(f"  {run.verdict}")
    lines.append("")
    if not detail:
        lines.append(f"  {len(run.registers)} registers unknown at the end")
        lines.append("")
        return

    groups = collections.Counter((source, unit(name)) for name, _, source, _ in run.registers)
    lines.append(f"  {len(run.registers)} registers unknown at the end, by clock source and unit:")
    for (source, owner), count in sorted(groups.items()):
        lines.append(f"    {source:28s} {owner:16s} {count:6d}")
    lines.append("")

    # Registers straight on a source clock: their clock is known, so only a missing reset or an
    # unknown loop keeps them unknown.
    direct = [entry for entry in run.registers if entry[2] in ("clk_sa", "clk_sb")]
    if direct:
        lines.append("  Registers on clk_sa and clk_sb that stay unknown, with their pins at the end. Their clocks")
        lines.append("  run and they have no reset pin, so an unknown start state lasts as long as their data")
        lines.append("  (D or DE) is unknown:")
        for name, cell, source, pins in direct:
            values = " ".join(f"{pin}={value}" for pin, value in pins.items())
            lines.append(f"    {name:40s} {cell.replace('sky130_fd_sc_hd__', ''):10s} {values}")
        lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plain", required=True, help="output of the run from X")
    parser.add_argument("--seeded", action="append", default=[],
                        help="output of a run with the clock mux registers started in a known state")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tool", default="unknown")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    plain = Run(args.plain)
    seeded = [Run(path) for path in args.seeded]
    lines = ["Four-state reset check of sumbawa_cal on the synthesized netlist", ""]
    lines.append(f"netlist     {args.netlist}")
    lines.append(f"simulator   {args.tool}, cell models without timing")
    lines.append("controls    gd_valid, hreadyout, hresp, dec_clk, gd_clk and scan_out[9:0], sampled every 1 ns")
    lines.append("            for 3 us from 100 ns after both resets have ended")
    lines.append("")
    describe(plain, "Run from X (every register unknown at time 0)", lines)
    for index, run in enumerate(seeded):
        describe(run, "Diagnostic run with the clock mux registers forced to a known start state", lines,
                 detail=index == 0)

    runs = [plain] + seeded
    if any(run.verdict is None for run in runs):
        verdict = "FAIL (a run did not finish)"
    else:
        unknown = [", ".join(output.split()[0] for output in run.outputs) or "none" for run in runs]
        passed = all(run.verdict.startswith("PASS") for run in runs)
        diagnostic = sorted(set(", ".join(output.split()[0] for output in run.outputs) for run in seeded) - {""})
        verdict = (f"{'PASS' if passed else 'FAIL'} (unknown after reset from X: {unknown[0]};"
                   f" with the clock mux started in {len(seeded)} known states: {'; '.join(diagnostic) or 'none'})")
    lines.append(f"verdict: {verdict}")
    with open(args.log, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
