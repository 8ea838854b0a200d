#!/usr/bin/env python3
"""A partial sign-off run passes CI only with the verdict SIGNOFF PARTIAL and no failed item.

Items on the pending list (open) are printed and do not fail the run.
"""

import json
import sys

PASSING = {"pass", "n/a", "open"}


def main():
    output_file, report_file = sys.argv[1:3]
    problems = []

    try:
        with open(output_file) as output:
            lines = [line.rstrip() for line in output if line.strip()]
    except OSError as error:
        lines = []
        problems.append(f"output: {error}")
    last_line = lines[-1] if lines else ""
    if not last_line.startswith("SIGNOFF PARTIAL "):
        problems.append(f"verdict line: {last_line or '(none)'}")
    problems += [f"output: {line.strip()}" for line in lines if line.lstrip().startswith(("FAIL", "ERROR"))]

    try:
        with open(report_file) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        report = {}
        problems.append(f"report: {error}")
    if report and report.get("verdict") != "PARTIAL":
        problems.append(f"report verdict: {report.get('verdict')}")
    for name, check in report.get("checks", {}).items():
        if check.get("status") not in PASSING:
            problems.append(f"report: {name} {check.get('status')}")
        for item in check.get("items", []):
            if item.get("status") == "open":
                print(f"open: {name}/{item.get('name')}")
            elif item.get("status") not in PASSING:
                problems.append(f"report: {name}/{item.get('name')} {item.get('status')}")

    for problem in problems:
        print(problem)
    print("verdict: " + ("PARTIAL with no failed item" if not problems else "failed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
