#!/usr/bin/env python3
"""Constraints of one mode and corner at the block's boundary, from the constraints as timed."""

import argparse
import re
import sys

# The budgets of the radar-cube bus, the AHB and the scan ports count from the clock at a reference
# register. At the boundary they count from the clock port, so the reference pin's arrival is
# folded into each delay: late for a late input and an early output check, early otherwise.
ARRIVAL_SIDE = {
    ("set_input_delay", "-max"): ("late", 1),
    ("set_input_delay", "-min"): ("early", 1),
    ("set_output_delay", "-max"): ("early", -1),
    ("set_output_delay", "-min"): ("late", -1),
}

# current_design is left out, since the chip reads the file in its own design.
KEPT = {"create_clock", "create_generated_clock", "set_clock_uncertainty",
        "set_propagated_clock", "set_case_analysis", "set_input_delay", "set_output_delay",
        "set_max_delay", "set_false_path", "set_driving_cell", "set_load", "set_max_transition",
        "set_max_capacitance", "set_max_fanout", "set_timing_derate"}


def commands(text):
    """The file's commands, continuation lines joined, comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def names_any(line, names):
    return any(re.search(r"(?<![\w$])%s(?![\w$])" % re.escape(name), line) for name in names)


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\{?([^{}]+?)\}? (\S+) ([-\d.]+) ([-\d.]+)$", line.strip())
            if match:
                pin, _, early, late = match.groups()
                arrivals[pin] = {"early": float(early), "late": float(late)}
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints as written by the timer")
    parser.add_argument("--arrivals", required=True, help="clock arrival at each reference pin")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = list(commands(handle.read()))
    arrivals = read_arrivals(args.arrivals)

    # Clocks made on inner pins stand for the source port that drives them.
    stand_ins = {}
    for line in lines:
        match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\].*"
                         r"\[get_pins \{[^}]+\}\]$", line)
        if match:
            stand_ins[match.group(1)] = match.group(2)

    def stand_in(clock):
        while clock in stand_ins:
            clock = stand_ins[clock]
        return clock

    kept = []
    dropped = 0
    for line in lines:
        command = line.split()[0]
        if command not in KEPT:
            dropped += 1
            continue
        if command == "create_generated_clock":
            name = line.split()[2]
            if name in stand_ins:
                dropped += 1
                continue
            source = re.search(r"-source \[get_pins \{[^}]+\}\] -master_clock \[get_clocks \{(\S+)\}\]", line)
            if source:
                master = stand_in(source.group(1))
                line = line.replace(source.group(0), "-source [get_ports {%s}] -master_clock [get_clocks {%s}]"
                                    % (master, master))
        if command in ("set_clock_uncertainty", "set_propagated_clock") and names_any(line, stand_ins):
            dropped += 1
            continue
        if command in ("set_max_delay", "set_false_path", "set_input_delay", "set_output_delay"):
            line = re.sub(r"\[get_clocks \{(\S+)\}\]",
                          lambda match: "[get_clocks {%s}]" % stand_in(match.group(1)), line)
            line = re.sub(r"\[list (\[get_clocks \{\S+\}\]) \1\]", r"\1", line)
            if line in kept:
                dropped += 1
                continue
        if command == "set_timing_derate" and "get_lib_cells" in line:
            dropped += 1
            continue
        if re.search(r"\[get_(pins|cells|nets)\b", line) and "-reference_pin" not in line:
            dropped += 1
            continue
        reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", line)
        if reference:
            pin = reference.group(1)
            if pin not in arrivals:
                sys.exit(f"boundary_sdc: no arrival of reference pin {pin}")
            side = "-max" if " -max " in line else "-min"
            which, sign = ARRIVAL_SIDE[(command, side)]
            value = float(line.split()[1])
            line = line.replace(reference.group(0), "")
            line = "%s %.4f %s" % (command, value + sign * arrivals[pin][which], line.split(None, 2)[2])
        kept.append(line)

    with open(args.out, "w") as handle:
        handle.write(f"# sumbawa_cal, mode {args.mode}, corner {args.corner}, at the block's boundary\n")
        handle.write("# Generated by flow/boundary_sdc.py from the constraints as timed on the final layout.\n")
        handle.write("# Read it with the Liberty model of the same mode and corner. Budgets that count from the\n")
        handle.write("# clock at the block's registers carry that corner's clock arrival.\n")
        for line in kept:
            handle.write(line + "\n")
    print(f"boundary_sdc: {len(kept)} commands kept, {dropped} on inner pins or clocks left out, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
