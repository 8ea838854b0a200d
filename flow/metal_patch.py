#!/usr/bin/env python3
"""The logic patch of a metal-only change as Tcl lists for the layout script."""

import argparse
import json
import sys

PREFIX = "sky130_fd_sc_hd__"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch.json of the logic patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    patch = json.load(open(args.patch))

    # Every gate and new register drives a net of its own, named by its place in the patch.
    ids = {}
    for gate in patch["gates"]:
        ids[gate["name"]] = f"g{len(ids)}"
    for register in patch["new_registers"]:
        ids[register["name"]] = f"r{len(ids)}"

    def source(item):
        if "port" in item:
            return f"port:{item['port']}"
        if "instance" in item:
            return f"pin:{item['instance']}/{item['pin']}"
        if "present_net" in item:
            return f"pin:{item['present_net']['instance']}/{item['present_net']['pin']}"
        if "gate" in item:
            return f"new:{ids[item['gate']]}"
        if "new_register" in item:
            return f"new:{ids[item['new_register']]}"
        if "const" in item:
            return f"const:{int(item['const'])}"
        raise ValueError(f"unknown source {item}")

    def cell(name):
        if not name.startswith(PREFIX):
            raise ValueError(f"{name} is not a cell of the kit")
        return name[len(PREFIX):]

    gates = []
    for gate in patch["gates"]:
        pins = []
        for pin, item in sorted(gate["inputs"].items()):
            pins += [pin, source(item)]
        pins += [gate["output"], f"new:{ids[gate['name']]}"]
        gates.append((ids[gate["name"]], cell(gate["type"]), pins, gate["name"]))

    # New registers take a spare flop, whose clock and reset are those of the core already.
    for register in patch["new_registers"]:
        pins = ["D", source(register["d"]), "Q", f"new:{ids[register['name']]}"]
        gates.append((ids[register["name"]], cell(register["type"]), pins, register["name"]))

    sinks = []
    for sink in patch["sinks"]:
        sinks.append((f"{sink['instance']}/{sink['pin']}", source(sink["source"])))

    ties = [(tie["instance"], tie["from"], tie["to"]) for tie in patch["ties"]]

    def brace(word):
        if any(c in word for c in "{}\\"):
            raise ValueError(f"name {word} cannot be quoted")
        return "{" + word + "}"

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/metal_patch.py from {args.patch}\n")
        out.write("set patch_gates {\n")
        for gate_id, kind, pins, name in gates:
            out.write(f"    {{{gate_id} {kind} {{{' '.join(brace(p) for p in pins)}}} {brace(name)}}}\n")
        out.write("}\nset patch_sinks {\n")
        for name, item in sinks:
            out.write(f"    {{{brace(name)} {brace(item)}}}\n")
        out.write("}\nset patch_ties {\n")
        for name, pin_from, pin_to in ties:
            out.write(f"    {{{brace(name)} {pin_from} {pin_to}}}\n")
        out.write("}\n")
    print(f"metal_patch: {len(patch['gates'])} gates, {len(patch['new_registers'])} new registers, "
          f"{len(sinks)} register inputs, {len(ties)} revision bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
