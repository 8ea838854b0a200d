#!/usr/bin/env python3
"""Enable duty of the clock gates and SRAM ports in a simulation log, and what selecting an SRAM
port only on access saves by the SRAMs' Liberty."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow"))
from power_tables import Failure, bank_of, read_banks, render  # noqa: E402

DUTY = re.compile(r"DUTY (\w+) (\S+) cycles (\d+) enabled (\d+) writes (\d+)$")


def read_log(path, pass_line):
    rows = []
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line == pass_line:
                passed = True
            if not line.startswith("DUTY"):
                continue
            match = DUTY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unparsed duty line: {line}")
            wrapper, scope, cycles, enabled, writes = match.groups()
            rows.append((wrapper, scope, int(cycles), int(enabled), int(writes)))
    if not passed:
        raise Failure(f"{path}: no line '{pass_line}', so the simulation did not pass")
    if not rows:
        raise Failure(f"{path}: no duty lines")
    return rows


LIBERTY = re.compile(r'(\s+|/\*.*?\*/|\\\n)|(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\})', re.S)


def read_liberty(path):
    """Liberty groups as nested dicts: kind, name, attributes and groups."""
    with open(path) as handle:
        text = handle.read()
    top = {"groups": []}
    stack = [top]
    position = 0
    for match in LIBERTY.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        space, kind, argument, opening, name, value, closing = match.groups()
        if kind and opening == "{":
            group = {"kind": kind, "name": argument.strip(' "'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1].setdefault("attributes", {})[kind] = argument.strip(' "')
        elif name:
            stack[-1].setdefault("attributes", {})[name] = value.strip('"')
        elif closing:
            stack.pop()
    if position != len(text) or len(stack) != 1:
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unparsed Liberty")
    return top["groups"][0]


def children(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and name in (None, child["name"])]


def clock_energy(path):
    """Cell name and clk0 energy in pJ a cycle for each state (csb0, web0) from a Liberty file."""
    library = read_liberty(path)
    for unit, value in (("voltage_unit", "1V"), ("current_unit", "1mA"), ("time_unit", "1ns")):
        if library["attributes"].get(unit) != value:
            raise Failure(f"{path}: {unit} is not {value}, so its energies are not in pJ")
    cells = children(library, "cell")
    pins = children(cells[0], "pin", "clk0") if len(cells) == 1 else []
    if not pins:
        raise Failure(f"{path}: no single cell with a pin clk0")
    energy = {}
    for power in children(pins[0], "internal_power"):
        when = power["attributes"].get("when")
        values = [child["attributes"].get("values") for child in power["groups"]
                  if child["kind"] in ("rise_power", "fall_power") and child["name"] == "scalar"]
        if when is None or len(values) != 2 or None in values:
            raise Failure(f"{path}: clk0 power that is not a scalar rise and fall under a condition")
        literals = {}
        for literal in when.split("&"):
            literal = literal.strip()
            literals[literal.lstrip("!")] = 0 if literal.startswith("!") else 1
        for csb in (0, 1):
            for web in (0, 1):
                if literals.get("csb0", csb) == csb and literals.get("web0", web) == web:
                    energy[(csb, web)] = sum(float(value) for value in values)
    if len(energy) != 4:
        raise Failure(f"{path}: clk0 power does not cover every state of csb0 and web0")
    return cells[0]["name"], energy


def select_lines(rows, liberty):
    energies = {wrapper: clock_energy(path) for wrapper, path in liberty.items()}
    lines = ["SRAM clock-pin energy by the Liberty (clk0 rise and fall), pJ a cycle", ""]
    table = []
    for wrapper, (name, energy) in energies.items():
        idle = (energy[(1, 0)] + energy[(1, 1)]) / 2
        table.append([name, f"{energy[(0, 1)]:.2f}", f"{energy[(0, 0)]:.2f}", f"{idle:.2f}"])
    lines += [render(["Macro", "Read", "Write", "Deselected"], table), ""]
    on_access = 0.0
    always = 0.0
    cycles = 0
    accesses = 0
    for wrapper, _, total, enabled, writes in rows:
        if not wrapper.startswith("sram"):
            continue
        if wrapper not in energies:
            raise Failure(f"no Liberty given for {wrapper}")
        energy = energies[wrapper][1]
        idle = (energy[(1, 0)] + energy[(1, 1)]) / 2
        on_access += (enabled - writes) * energy[(0, 1)] + writes * energy[(0, 0)] + (total - enabled) * idle
        always += (total - writes) * energy[(0, 1)] + writes * energy[(0, 0)]
        cycles += total
        accesses += enabled
    if not cycles:
        raise Failure("no SRAM duty lines")
    lines.append(f"Port 0 is selected in {accesses:,} of {cycles:,} SRAM cycles ({100 * accesses / cycles:.1f}%).")
    lines.append(f"Selecting it only on access saves {100 * (1 - on_access / always):.1f}% of the SRAMs' "
                 "clock-pin Liberty energy against a port selected in every cycle.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log with the DUTY lines of gate_duty.sv")
    parser.add_argument("--banks", required=True, help="register banks of the power tables")
    parser.add_argument("--scope", default="", help="hierarchy of the design, left off the instance names")
    parser.add_argument("--pass-line", required=True, help="line that the bench prints when it passes")
    parser.add_argument("--liberty", action="append", default=[], metavar="WRAPPER=LIB",
                        help="Liberty of the macro in an SRAM wrapper")
    parser.add_argument("--out", help="table file, besides standard output")
    args = parser.parse_args()
    try:
        liberty = dict(entry.split("=", 1) for entry in args.liberty)
        banks = read_banks(args.banks)
        rows = read_log(args.log, args.pass_line)
        table = []
        for wrapper, scope, cycles, enabled, writes in rows:
            instance = scope.removesuffix(".u_duty")
            if args.scope and instance.startswith(args.scope + "."):
                instance = instance[len(args.scope) + 1:]
            bank = bank_of(instance, banks)
            bank = "-" if bank == "Other registers" else bank
            share = f"{100 * enabled / cycles:.1f}%" if cycles else "no clock"
            table.append([instance, wrapper, bank, f"{cycles:,}", f"{enabled:,}", share,
                          f"{writes:,}" if wrapper.startswith("sram") else ""])
        text = ["Enable duty", "", render(["Instance", "Wrapper", "Bank", "Cycles", "Enabled", "Share", "Writes"],
                                          table), ""]
        if liberty:
            text += select_lines(rows, liberty)
    except (Failure, OSError, ValueError) as error:
        print(f"duty_table: FAIL: {error}")
        return 1
    text = "\n".join(text)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
