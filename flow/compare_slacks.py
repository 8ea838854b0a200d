#!/usr/bin/env python3
"""Port slacks of a timing model at the chip level against the flat timing of the same mode and corner."""

import argparse
import sys


def read_slacks(path):
    """{group: (setup, hold)}, None where a group has no path of that kind."""
    slacks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                slacks[fields[0]] = tuple(None if value == "-" else float(value) for value in (fields[1], fields[3]))
    return slacks


def read_differences(path, mode, corner):
    """{(group, check): bound} of the listed differences that apply to this mode and corner."""
    listed = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                group, check, modes, corners, bound = line.split()[:5]
                if mode in modes.split(",") and corner in corners.split(","):
                    listed[(group, check)] = float(bound)
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, help="flat slacks without reconvergence credit")
    parser.add_argument("--signed", required=True, help="flat slacks as signed off")
    parser.add_argument("--model", required=True, help="slacks of the model in the chip-level wrapper")
    parser.add_argument("--groups", required=True, help="comma-separated port groups")
    parser.add_argument("--differences", required=True, help="listed differences and their bounds")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=0.030)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    signed = read_slacks(args.signed)
    model = read_slacks(args.model)
    listed = read_differences(args.differences, args.mode, args.corner)
    lines = [f"Timing model {args.mode} {args.corner} at the chip level against the flat timing, port groups",
             "",
             "%-14s %-5s %9s %9s %9s %9s  %s" % ("group", "check", "flat_ns", "credit_ns", "model_ns", "diff_ns",
                                               "verdict")]
    faults = 0
    for group in args.groups.split(","):
        for index, check in enumerate(("setup", "hold")):
            reference = flat.get(group, (None, None))[index]
            measured = model.get(group, (None, None))[index]
            signed_off = signed.get(group, (None, None))[index]
            if group not in flat:
                faults += 1
                lines.append("%-14s %-5s %9s %9s %9s %9s  FAIL, no path in the flat timing" % (group, check, "-", "-",
                                                                                           "-", "-"))
                continue
            if reference is None and measured is None:
                continue
            if reference is None or measured is None:
                faults += 1
                lines.append("%-14s %-5s %9s %9s %9s %9s  FAIL, timed on one side only"
                             % (group, check, reference, "-", measured, "-"))
                continue
            difference = measured - reference
            credit = signed_off - reference if signed_off is not None else 0.0
            bound = listed.get((group, check))
            if abs(difference) <= args.tolerance:
                verdict = "pass"
            elif bound is not None and abs(difference) <= bound:
                verdict = "listed"
            else:
                verdict = "FAIL"
                faults += 1
            lines.append("%-14s %-5s %9.3f %9.3f %9.3f %+9.3f  %s"
                         % (group, check, reference, credit, measured, difference, verdict))
    lines.append("")
    lines.append("credit: the flat timing's credit for clock reconvergence pessimism on its worst path, which")
    lines.append("the model cannot give, so the model's slack is the flat one less this credit.")
    lines.append(f"compare_slacks: {args.mode} {args.corner}, {faults} disagreements over "
                 f"{args.tolerance * 1000:.0f} ps that are not listed")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[2:]) if faults else lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
