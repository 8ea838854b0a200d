#!/usr/bin/env python3
"""Load pattern, tester inputs and expected unload of one scan capture, from the netlist and the cell library."""

import argparse
import fnmatch
import itertools
import random
import re
import sys

X = 2
MAX_LENGTH = 4096

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+|[^()\s]*)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CONSTANT = re.compile(r"^\d+'[bh]([01])$")

# Tester values during the capture. The functional clocks are stopped low. clk_sa and clk_sb may
# also run, because the closed source gates keep them from every scan flop.
HELD_INPUTS = {
    "scan_mode": 1, "scan_en": 0, "cal_rst_n": 1, "hresetn": 1, "cal_clk_sel": 0,
    "clk_sa": 0, "clk_sb": 0, "hclk": 0, "rc_clk": 0,
}
RANDOM_INPUTS = ["rc_in", "dec_valid", "dec_sof", "dec_i", "dec_q", "gd_ready", "hsel", "haddr",
                 "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Liberty functions

def parse_expression(text):
    """A Liberty function as a Python expression over 0/1 and the pins that it reads."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", text)
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(1-{primary()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = token
        else:
            if token not in names:
                names.append(token)
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1-{result})"
        return result

    def both():
        result = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"({result}&{primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result}^{both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    body = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda v: {body}"), names


class Function:
    """A Boolean function in three values: X where the known inputs leave the output open."""

    def __init__(self, text):
        self.text = text
        self.compute, self.names = parse_expression(text)
        self.table = None

    def value(self, values):
        unknown = [name for name in self.names if values[name] == X]
        if not unknown:
            return self.compute(values)
        trial = dict(values)
        seen = set()
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            trial.update(zip(unknown, choice))
            seen.add(self.compute(trial))
            if len(seen) > 1:
                return X
        return seen.pop()

    def build_table(self):
        self.table = []
        for combination in itertools.product((0, 1, X), repeat=len(self.names)):
            # first name varies slowest; the index below matches this order
            self.table.append(self.value(dict(zip(self.names, combination))))


def read_library(path):
    """Cells of the Liberty file: pin directions, output functions, flop, latch and clock gate."""
    with open(path) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        test = body.find("test_cell")
        if test >= 0:
            body = body[:test]
        cell = {"inputs": [], "outputs": {}, "ff": None, "latch": None, "gate": None}
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            block = body[pin.start():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", block)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        for kind in ("ff", "latch"):
            group = re.search(kind + r"\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if group:
                attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group.group(3)))
                attributes["state"] = group.group(1)
                attributes["state_n"] = group.group(2)
                cell[kind] = attributes
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"(\w+)\"", body)
        if gate:
            cell["gate"] = gate.group(1)
        cells[name] = cell
    return cells


# Netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    header_end = text.find(";")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        ports[name] = (direction, bits)
    instances = []
    for cell, instance, body in INSTANCE.findall(text[header_end:]):
        if cell in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                members = [net_name(member) for member in net[1:-1].split(",")]
                connections[pin] = members
            elif net != "":
                connections[pin] = net_name(net)
        instances.append((cell, net_name(instance), connections))
    return ports, instances


class Design:
    """The netlist as nodes over numbered nets, in an order in which each reads settled nets."""

    def __init__(self, ports, instances, library):
        self.net_index = {}
        self.net_names = []
        self.inputs = {}
        self.flops = []
        self.sources = []
        nodes = []
        for name, (direction, bits) in ports.items():
            if direction == "input":
                self.inputs[name] = [self.net(bit) for bit in bits]
        tables = {}

        def function(text):
            if text not in tables:
                tables[text] = Function(text)
            return tables[text]

        for cell_name, instance, connections in instances:
            # the macros are read as black boxes whose read data is unknown
            if cell_name.startswith("sky130_sram"):
                outputs = [net for pin in ("dout0", "dout1") for net in connections.get(pin, [])]
                self.sources.append((instance, [self.net(net) for net in outputs],
                                     f"SRAM {instance} read data"))
                continue
            if not connections:
                continue
            cell = library.get(cell_name)
            if cell is None:
                raise ValueError(f"{instance}: no cell {cell_name} in the library")
            if not cell["outputs"]:
                continue
            pins = {pin: self.net(net) for pin, net in connections.items() if isinstance(net, str)}
            if cell["ff"]:
                ff = cell["ff"]
                self.flops.append({
                    "name": instance, "pins": pins,
                    "next": function(ff["next_state"]), "clock": function(ff["clocked_on"]),
                    "clear": function(ff["clear"]) if "clear" in ff else None,
                    "preset": function(ff["preset"]) if "preset" in ff else None,
                    "state": ff["state"],
                    "outputs": self.state_outputs(cell, ff, pins, instance),
                })
            elif cell["latch"] or cell["gate"]:
                # integrated clock gate: a latch of GATE or SCE, open while CLK is low
                if cell["gate"]:
                    if cell["gate"] != "latch_posedge_precontrol":
                        raise ValueError(f"{instance}: clock gate of kind {cell['gate']}")
                    latch = {"enable": function("!CLK"), "data": function("GATE|SCE"), "state": "M0",
                             "outputs": [(self.net(connections["GCLK"]), function("CLK&M0"))]}
                else:
                    attributes = cell["latch"]
                    latch = {"enable": function(attributes["enable"]), "data": function(attributes["data_in"]),
                             "state": attributes["state"],
                             "outputs": self.state_outputs(cell, attributes, pins, instance)}
                latch.update(name=instance, pins=pins, kind="gate" if cell["gate"] else "latch")
                nodes.append(("latch", latch))
            else:
                for pin, text in cell["outputs"].items():
                    if pin not in pins:
                        continue
                    if text is None:
                        raise ValueError(f"{instance}: output {pin} of {cell_name} has no function")
                    nodes.append(("gate", (instance, function(text), pins, pins[pin])))
        for table in tables.values():
            table.build_table()
        self.order = self.sort(nodes)
        driven = set()
        for kind, node in nodes:
            driven.update([node[3]] if kind == "gate" else [net for net, _ in node["outputs"]])
        for flop in self.flops:
            driven.update(net for net, _ in flop["outputs"])
        for _, nets, _ in self.sources:
            driven.update(nets)
        for nets in self.inputs.values():
            driven.update(nets)
        self.undriven = [net for net, name in enumerate(self.net_names)
                         if net not in driven and not CONSTANT.match(name)]

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def state_outputs(self, cell, attributes, pins, instance):
        outputs = []
        for pin, text in cell["outputs"].items():
            if pin in pins:
                if text not in (attributes["state"], attributes["state_n"]):
                    raise ValueError(f"{instance}: output {pin} is {text}")
                outputs.append((pins[pin], text == attributes["state_n"]))
        return outputs

    def sort(self, nodes):
        """Gates, latches and clock gates in an order where each node's inputs are settled."""
        driver = {}
        for index, (kind, node) in enumerate(nodes):
            if kind == "gate":
                driver[node[3]] = index
            else:
                for net, _ in node["outputs"]:
                    driver[net] = index
        waiting = [0] * len(nodes)
        readers = [[] for _ in nodes]
        for index, (kind, node) in enumerate(nodes):
            if kind == "gate":
                pins = node[2]
                names = set(node[1].names)
            else:
                pins = node["pins"]
                names = set(node["enable"].names) | set(node["data"].names)
                if node["kind"] == "gate":
                    names.add("CLK")
            sources = {driver[pins[name]] for name in names if name in pins and pins[name] in driver}
            waiting[index] = len(sources)
            for source in sources:
                readers[source].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(nodes[index])
            for reader in readers[index]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(nodes):
            stuck = [nodes[index] for index, count in enumerate(waiting) if count]
            raise ValueError(f"{len(stuck)} nodes on combinational loops")
        return order


def read_pins(pins, names, values, causes, blame):
    """Values of the named pins, and the causes of those that are X."""
    result = {}
    for name in names:
        net = pins.get(name)
        if net is None:
            result[name] = X
            blame.add(f"unconnected pin {name}")
            continue
        value = values[net]
        result[name] = value
        if value == X:
            blame.update(causes.get(net, ()))
    return result


def settle(design, values, causes, latch_state, latch_causes):
    """Evaluates every node in order. Latch states follow their data while enabled."""
    for kind, node in design.order:
        if kind == "gate":
            instance, function, pins, output = node
            index = 0
            unknown = False
            for name in function.names:
                net = pins.get(name)
                value = values[net] if net is not None else X
                unknown |= value == X
                index = index * 3 + value
            value = function.table[index]
            values[output] = value
            if value == X:
                blame = set()
                if unknown:
                    for name in function.names:
                        net = pins.get(name)
                        if net is None:
                            blame.add(f"{instance} pin {name} unconnected")
                        elif values[net] == X:
                            blame.update(causes.get(net, ()))
                causes[output] = frozenset(blame)
            else:
                causes.pop(output, None)
            continue
        name = node["name"]
        blame = set()
        pins = read_pins(node["pins"], set(node["enable"].names) | set(node["data"].names), values, causes, blame)
        enable = node["enable"].value(pins)
        data = node["data"].value(pins)
        old = latch_state.get(name, X)
        if enable == 1:
            state = data
        elif enable == 0:
            state = old
            blame = set(latch_causes.get(name, {f"latch {name} before the capture"}))
        else:
            state = data if data == old and data != X else X
            blame |= latch_causes.get(name, set())
        latch_state[name] = state
        latch_causes[name] = blame if state == X else set()
        pins[node["state"]] = state
        if node["kind"] == "gate":
            pins.update(read_pins(node["pins"], ["CLK"], values, causes, blame))
            for net, function in node["outputs"]:
                values[net] = function.value(pins)
                if values[net] == X:
                    causes[net] = frozenset(blame)
        else:
            for net, inverted in node["outputs"]:
                values[net] = state if state == X or not inverted else 1 - state
                if state == X:
                    causes[net] = frozenset(blame)


def capture(design, load, known, tester):
    """State of every flop after one rising scan_clk edge, and the causes of the X among them."""
    size = len(design.net_names)
    state = {}
    state_causes = {}
    for flop in design.flops:
        if flop["name"] in load:
            state[flop["name"]] = load[flop["name"]]
        elif flop["name"] in known:
            state[flop["name"]] = known[flop["name"]]
        else:
            state[flop["name"]] = X
            state_causes[flop["name"]] = {f"flop {flop['name']} on no chain"}

    phases = []
    latch_state = {}
    latch_causes = {}
    for scan_clk in (0, 1):
        values = [X] * size
        causes = {}
        for net, name in enumerate(design.net_names):
            match = CONSTANT.match(name)
            if match:
                values[net] = int(match.group(1))
        for name, nets in design.inputs.items():
            for bit, net in enumerate(nets):
                if name == "scan_clk":
                    values[net] = scan_clk
                elif name in tester:
                    values[net] = (tester[name] >> bit) & 1
                else:
                    causes[net] = frozenset({f"input {design.net_names[net]} not held"})
        for _, nets, cause in design.sources:
            for net in nets:
                values[net] = X
                causes[net] = frozenset({cause})
        for flop in design.flops:
            for net, inverted in flop["outputs"]:
                value = state[flop["name"]]
                values[net] = value if value == X or not inverted else 1 - value
                if value == X:
                    causes[net] = frozenset(state_causes[flop["name"]])
        for net in design.undriven:
            causes[net] = frozenset({f"net {design.net_names[net]} undriven"})
        settle(design, values, causes, latch_state, latch_causes)
        phases.append((values, causes))

    (low, low_causes), (high, high_causes) = phases
    captured = {}
    captured_causes = {}
    clocked = 0
    for flop in design.flops:
        name = flop["name"]
        pins = flop["pins"]
        blame = set()
        names = set(flop["next"].names) | set(flop["clock"].names)
        for function in (flop["clear"], flop["preset"]):
            if function:
                names |= set(function.names)
        names.discard(flop["state"])
        before = read_pins(pins, names, low, low_causes, blame)
        after = read_pins(pins, names, high, high_causes, set())
        old = state[name]
        before[flop["state"]] = old
        if old == X:
            blame |= state_causes[name]
        clock_before = flop["clock"].value(before)
        clock_after = flop["clock"].value(after)
        following = flop["next"].value(before)
        if clock_before == 0 and clock_after == 1:
            new = following
            clocked += 1
        elif X not in (clock_before, clock_after) or clock_before == 1 or clock_after == 0:
            new = old
        else:
            new = following if following == old and old != X else X
        for function, level in ((flop["clear"], 0), (flop["preset"], 1)):
            if function is None:
                continue
            active = {function.value(before), function.value(after)}
            if 1 in active:
                new = level
            elif X in active and new != level:
                new = X
        captured[name] = new
        if new == X:
            captured_causes[name] = blame or {"unknown"}
    return captured, captured_causes, clocked


def read_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "chain":
                chains.setdefault(int(fields[1]), []).append(fields[2])
    return [chains[index] for index in sorted(chains)]


def write_bits(path, chains, bits, note):
    with open(path, "w") as handle:
        handle.write(f"// {note}, chain c bit k (k = 0 next to scan_in) at address c * {MAX_LENGTH} + k\n")
        for index, flops in enumerate(chains):
            handle.write(f"@{index * MAX_LENGTH:x}\n")
            row = ["x" if bits[flop] == X else str(bits[flop]) for flop in flops]
            for start in range(0, len(row), 64):
                handle.write(" ".join(row[start:start + 64]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--order", required=True, help="flops of every chain from scan_in to scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[],
                        help="PATTERN=VALUE: load value of the chain flops whose names match PATTERN")
    parser.add_argument("--state", action="append", default=[],
                        help="PATTERN=VALUE: state of the flops on no chain whose names match PATTERN, "
                             "as the entry to scan mode leaves them")
    parser.add_argument("--out", required=True, help="folder for the load, expected unload and inputs")
    args = parser.parse_args()

    library = read_library(args.liberty)
    ports, instances = read_netlist(args.netlist)
    design = Design(ports, instances, library)
    chains = read_order(args.order)
    flop_names = {flop["name"] for flop in design.flops}
    for index, flops in enumerate(chains):
        missing = [flop for flop in flops if flop not in flop_names]
        if missing:
            print(f"FAIL chain {index}: {len(missing)} flops of the order are not in the netlist, {missing[0]} first")
            return 1
        if len(flops) > MAX_LENGTH:
            print(f"FAIL chain {index}: {len(flops)} flops, more than {MAX_LENGTH}")
            return 1

    generator = random.Random(args.seed)
    load = {flop: generator.getrandbits(1) for flops in chains for flop in flops}
    held = []
    for item in args.hold:
        pattern, value = item.rsplit("=", 1)
        matches = [flop for flop in load if fnmatch.fnmatchcase(flop, pattern)]
        if not matches:
            print(f"FAIL no chain flop matches {pattern}")
            return 1
        for flop in matches:
            load[flop] = int(value)
        held.append(f"{len(matches)} flops {pattern} at {value}")
    known = {}
    entered = []
    for item in args.state:
        pattern, value = item.rsplit("=", 1)
        matches = [flop for flop in flop_names - load.keys() if fnmatch.fnmatchcase(flop, pattern)]
        if not matches:
            print(f"FAIL no flop on no chain matches {pattern}")
            return 1
        for flop in matches:
            known[flop] = int(value)
        entered.append(f"{len(matches)} flops {pattern} at {value}: {' '.join(sorted(matches))}")
    tester = dict(HELD_INPUTS)
    for name in RANDOM_INPUTS:
        tester[name] = generator.getrandbits(len(design.inputs[name]))
    tester["scan_in"] = 0

    captured, causes, clocked = capture(design, load, known, tester)

    write_bits(f"{args.out}/load.bits", chains, load, "Load pattern")
    write_bits(f"{args.out}/expected.bits", chains, captured, "Expected unload, x where masked")
    with open(f"{args.out}/tester_inputs.svh", "w") as handle:
        handle.write("// Generated by tests/scan/capture_ref.py: functional inputs held by the tester\n")
        for name in ["cal_rst_n", "hresetn", "cal_clk_sel"] + RANDOM_INPUTS:
            width = len(design.inputs[name])
            handle.write(f"localparam logic [{width - 1}:0] TESTER_{name.upper()} = {width}'h{tester[name]:x};\n")

    on_chains = [flop for flops in chains for flop in flops]
    masked = [flop for flop in on_chains if captured[flop] == X]
    changed = sum(1 for flop in on_chains if captured[flop] != X and captured[flop] != load[flop])
    print(f"cells: {len(design.order)} gates, latches and clock gates, {len(design.flops)} flops, "
          f"{len(design.sources)} SRAMs")
    print(f"chains: {len(chains)}, {len(on_chains)} flops, seed {args.seed}")
    for item in held:
        print(f"load held: {item}")
    for item in entered:
        print(f"state from the entry: {item}")
    off_chain = sorted(flop["name"] for flop in design.flops if flop["name"] not in load and flop["name"] not in known)
    print(f"X sources: {len(design.sources)} SRAMs with "
          f"{sum(len(nets) for _, nets, _ in design.sources)} read data nets, "
          f"{len(design.undriven)} undriven nets, {len(off_chain)} flops on no chain and unknown: {' '.join(off_chain)}")
    print(f"capture edge reaches {clocked} of {len(design.flops)} flops; "
          f"{changed} chain flops change state")
    print(f"expected unload: {len(on_chains) - len(masked)} bits compared, {len(masked)} masked")
    by_cause = {}
    for flop in masked:
        by_cause.setdefault(", ".join(sorted(causes[flop])), []).append(flop)
    for cause, flops in sorted(by_cause.items()):
        print(f"masked {len(flops)}: {cause}: {' '.join(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
