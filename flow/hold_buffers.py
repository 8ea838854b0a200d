#!/usr/bin/env python3
"""Hold cells of a final netlist by cause, and repair buffers by kind, with area and power."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_tables import Failure, check_match, read_instances, read_netlist, render  # noqa: E402

HOLD = re.compile(r"hold\d+$")
BIT = re.compile(r"\[\d+\]$")
REPAIR_KINDS = ["hold", "rebuffer", "load_slew", "split", "wire", "max_cap", "max_length", "input", "output",
                "antbuf", "antload", "eco_long_wire"]
REPAIR = re.compile(rf"({'|'.join(REPAIR_KINDS)})_?\d+$")

# Clock ports that feed one tree through its mux, and the clock that the tree carries
TREES = {frozenset({"clk_sa", "clk_sb"}): "cal_clk"}

# A cone through logic is cut at this many nets, and its chain is then not traced.
CONE_LIMIT = 2000

LIBERTY_TOKEN = re.compile(r'(\s+)|(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\})', re.S)

# A launch point or a capture pin: what it is, its clock domain, the clock ports behind it with the
# cells between, the instance or pin, and the net at its clock pin
Point = collections.namedtuple("Point", "label domain roots where clock")


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.storage = None
        self.clock_gate = False

    @property
    def kind(self):
        if self.storage:
            return "register"
        if self.clock_gate:
            return "gate"
        if self.clocks:
            return "macro"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            source = next(iter(self.inputs))
            function = re.sub(r"[\s()\"]", "", self.functions.get(next(iter(self.outputs)), ""))
            if function in (source, "!" + source):
                return "buffer"
        return "logic"


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = pin = None
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            continue

        # End of a group
        if match.group(7):
            if not stack:
                break
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif len(stack) == 2:
                pin = None
            continue

        # Start of a group, or a complex attribute
        if match.group(2):
            if match.group(4) == ";":
                continue
            kind, name = match.group(2), match.group(3).strip().strip('"')
            stack.append(kind)
            if len(stack) == 2 and kind == "cell":
                cell = cells[name] = Cell(name)
            elif len(stack) == 3 and cell and kind in ("pin", "bus"):
                pin = name
            elif len(stack) == 3 and cell and kind in ("ff", "latch"):
                cell.storage = kind
            continue

        # Simple attribute
        attribute, value = match.group(5), match.group(6).strip('"').strip()
        if cell and len(stack) == 2:
            if attribute == "area":
                cell.area = float(value)
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
        elif cell and pin and len(stack) == 3:
            if attribute == "direction":
                (cell.inputs if value == "input" else cell.outputs).add(pin)
            elif attribute == "clock" and value == "true":
                cell.clocks.add(pin)
            elif attribute == "function":
                cell.functions[pin] = value

    if position != len(text) or stack:
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unparsed Liberty: {text[position:position + 60]!r}")


def read_ports(path):
    """Input and output port bits from the module header."""
    ports = {"input": set(), "output": set()}
    declaration = re.compile(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;\s*$")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if not match:
                if re.match(r"\s*(input|output|inout)\b", line):
                    raise Failure(f"{path}: unparsed port declaration: {line.strip()}")
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[direction].add(name)
                continue
            step = -1 if int(high) >= int(low) else 1
            ports[direction].update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
    return ports["input"], ports["output"]


def clock_pin(cell, pin):
    """The clock pin that times a pin: on a two-port macro the one of the same port (clk1 for addr1)."""
    clocks = sorted(cell.clocks)
    port = re.search(r"(\d)$", pin or "")
    matching = [clock for clock in clocks if port and clock.endswith(port.group(1))]
    return (matching or clocks or [None])[0]


class Design:
    def __init__(self, netlist_path, cells, clocks, scan_clock):
        self.netlist = read_netlist(netlist_path)
        self.inputs, self.outputs = read_ports(netlist_path)
        self.cells = cells
        self.clocks = set(clocks)
        self.scan_clock = scan_clock
        self.drivers = {port: (None, port) for port in self.inputs}
        self.loads = collections.defaultdict(list)
        for instance, (cell_name, pins) in self.netlist.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise Failure(f"cell {cell_name} of {instance} is in no Liberty")
            for pin, nets in pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise Failure(f"{instance} ({cell_name}) has a pin {pin} that its Liberty lacks")
                for net in nets:
                    if net == "<constant>":
                        continue
                    if pin in cell.outputs:
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.root_cache = {}
        self.path_cache = {}
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 100000))

    def cell(self, instance):
        return self.cells[self.netlist[instance][0]]

    def net(self, instance, pin):
        nets = self.netlist[instance][1].get(pin) or ["<constant>"]
        return nets[0]

    def input_net(self, instance):
        return self.net(instance, next(iter(self.cell(instance).inputs)))

    def output_net(self, instance):
        return self.net(instance, next(iter(self.cell(instance).outputs)))

    # Clock trees

    def clock_inputs(self, instance):
        cell = self.cell(instance)
        if cell.kind == "gate":
            return sorted(cell.clocks)
        if cell.kind in ("register", "macro"):
            return []
        return sorted(cell.inputs)

    def roots(self, net):
        """Clock ports behind a net, each with the number of cells between the port and the net."""
        if net in self.root_cache:
            return self.root_cache[net]
        self.root_cache[net] = {}
        instance, port = self.drivers.get(net, (None, None))
        found = {}
        if instance is None:
            if port in self.clocks:
                found = {port: 0}
        else:
            for pin in self.clock_inputs(instance):
                for root, depth in self.roots(self.net(instance, pin)).items():
                    found[root] = min(found.get(root, depth + 1), depth + 1)
        self.root_cache[net] = found
        return found

    def scan_path(self, net):
        """Nets from the scan clock port to a clock net, along the shortest way."""
        if net not in self.path_cache:
            instance, _ = self.drivers[net]
            if instance is None:
                self.path_cache[net] = (net,)
            else:
                depth, pin = min((self.roots(self.net(instance, pin))[self.scan_clock], pin)
                                 for pin in self.clock_inputs(instance)
                                 if self.scan_clock in self.roots(self.net(instance, pin)))
                self.path_cache[net] = self.scan_path(self.net(instance, pin)) + (net,)
        return self.path_cache[net]

    def domain(self, roots):
        names = set(roots) - {self.scan_clock}
        if not names:
            return self.scan_clock if roots else "unclocked"
        return TREES.get(frozenset(names), "+".join(sorted(names)))

    def point(self, instance, pin, label):
        clock = clock_pin(self.cell(instance), pin)
        net = self.net(instance, clock) if clock else None
        roots = self.roots(net) if net else {}
        return Point(label, self.domain(roots), tuple(sorted(roots.items())),
                     f"{instance}/{pin}" if pin else instance, net)

    @staticmethod
    def port(name, label):
        return Point(f"{label} {BIT.sub('', name)}", "port", (), name, None)

    # Hold chains

    def upstream_hold(self, instance):
        """The nearest hold cell before this one through buffers, or None."""
        net = self.input_net(instance)
        seen = set()
        while net not in seen:
            seen.add(net)
            driver, _ = self.drivers.get(net, (None, None))
            if driver is None or self.cell(driver).kind != "buffer":
                return None
            if HOLD.match(driver):
                return driver
            net = self.input_net(driver)
        raise Failure(f"loop of buffers before {instance}")

    def capture_point(self, instance, pin, via_logic):
        cell = self.cell(instance)
        if cell.kind == "macro":
            label = f"{'SRAM' if 'sram' in cell.name else 'macro'} {pin}"
        elif cell.kind == "gate":
            label = f"clock gate {pin}"
        elif cell.storage == "latch":
            label = f"latch {pin}"
        else:
            label = pin
        return self.point(instance, pin, label + (" via logic" if via_logic else ""))

    def launch_point(self, instance, pin, via_logic):
        label = {"macro": "SRAM", "gate": "clock gate"}.get(self.cell(instance).kind, "register")
        return self.point(instance, pin if self.cell(instance).kind == "macro" else None,
                          label + (" via logic" if via_logic else ""))

    def launch(self, head):
        """Launch points of a chain: back through buffers, and on through logic where the buffers end at logic."""
        net = self.input_net(head)
        while True:
            instance, port = self.drivers.get(net, (None, None))
            if instance is None:
                if port is None:
                    raise Failure(f"net {net} before {head} has no driver")
                return {self.port(port, "port")}
            kind = self.cell(instance).kind
            if kind == "buffer":
                net = self.input_net(instance)
            elif kind == "logic":
                found = self.cone_back([self.net(instance, pin) for pin in sorted(self.cell(instance).inputs)])
                return found or {Point("constant", "constant", (), instance, None)}
            else:
                return {self.launch_point(instance, port, False)}

    def cone_back(self, start):
        frontier = [net for net in start if net != "<constant>"]
        seen = set(frontier)
        found = set()
        while frontier:
            following = []
            for net in frontier:
                instance, pin = self.drivers.get(net, (None, None))
                if instance is None:
                    if pin is not None:
                        found.add(self.port(pin, "port via logic"))
                    continue
                cell = self.cell(instance)
                if cell.kind in ("register", "macro", "gate"):
                    found.add(self.launch_point(instance, pin, True))
                    continue
                for input_pin in sorted(cell.inputs):
                    source = self.net(instance, input_pin)
                    if source != "<constant>" and source not in seen:
                        seen.add(source)
                        following.append(source)
            if len(seen) > CONE_LIMIT:
                found.add(Point("cone over limit", "unknown", (), "", None))
                break
            frontier = following
        return found

    def capture(self, head):
        """Hold cells of a chain, found forward from its head through buffers, and the pins that the chain
        feeds, on through logic where the buffers end at logic."""
        members = []
        found = set()
        frontier = [head]
        logic = []
        while frontier:
            following = []
            for instance in frontier:
                if HOLD.match(instance):
                    members.append(instance)
                net = self.output_net(instance)
                if net in self.outputs:
                    found.add(self.port(net, "output port"))
                for load, pin in self.loads.get(net, []):
                    kind = self.cell(load).kind
                    if kind == "buffer":
                        following.append(load)
                    elif kind == "logic":
                        logic.append(load)
                    else:
                        found.add(self.capture_point(load, pin, False))
            frontier = following
        if logic:
            found |= self.cone_forward(logic)
        if not found:
            raise Failure(f"hold chain from {head} feeds no pin")
        return members, found

    def cone_forward(self, start):
        frontier = list(start)
        seen = set(frontier)
        found = set()
        while frontier:
            following = []
            for instance in frontier:
                for output_pin in sorted(self.cell(instance).outputs):
                    net = self.net(instance, output_pin)
                    if net in self.outputs:
                        found.add(self.port(net, "output port via logic"))
                    for load, pin in self.loads.get(net, []):
                        if self.cell(load).kind not in ("buffer", "logic"):
                            found.add(self.capture_point(load, pin, True))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if len(seen) > CONE_LIMIT:
                found.add(Point("cone over limit", "unknown", (), "", None))
                break
            frontier = following
        return found

    def gates_on(self, path):
        return {self.drivers[net][0] for net in path[1:] if self.cell(self.drivers[net][0]).kind == "gate"}

    def levels(self, launches, captures):
        """Cells from the scan clock to the launch and to the capture clock pin, the cells that both paths
        share, and whether clock gates lie on one path only, for each pair under the scan clock."""
        found = []
        for launch in launches:
            for capture in captures:
                if launch.clock is None or capture.clock is None:
                    continue
                if self.scan_clock not in dict(launch.roots) or self.scan_clock not in dict(capture.roots):
                    continue
                first, second = self.scan_path(launch.clock), self.scan_path(capture.clock)
                shared = 0
                while shared < min(len(first), len(second)) and first[shared] == second[shared]:
                    shared += 1
                apart = (bool(self.gates_on(first) - self.gates_on(second)),
                         bool(self.gates_on(second) - self.gates_on(first)))
                gates = "both sides" if all(apart) else "one side" if any(apart) else "shared"
                found.append((len(first) - 1, len(second) - 1, shared - 1, gates))
        return found

    def chains(self):
        holds = sorted((name for name in self.netlist if HOLD.match(name)), key=lambda name: int(name[4:]))
        for name in holds:
            if self.cell(name).kind != "buffer":
                raise Failure(f"hold cell {name} ({self.cell(name).name}) is not a buffer")
        chains = []
        for head in (name for name in holds if self.upstream_hold(name) is None):
            members, captures = self.capture(head)
            launches = self.launch(head)
            chains.append(Chain(head, members, launches, captures, self.levels(launches, captures),
                                self.scan_clock))
        counted = sum(len(chain.members) for chain in chains)
        if counted != len(holds):
            raise Failure(f"{len(holds)} hold cells, but {counted} in chains")
        return chains


def launch_text(launches):
    """A register, SRAM or port, or for a cone through logic the clocks of its registers and its ports,
    named by bus up to two buses."""
    points = sorted(launches, key=lambda point: (point.label, point.domain, point.where))
    if not any(point.label.endswith(" via logic") for point in points):
        return ", ".join(point.label if point.domain in ("port", "constant") else f"{point.domain} {point.label}"
                         for point in points)
    ports = sorted({point.label.split()[-1] for point in points if point.domain == "port"})
    parts = sorted({f"{point.domain} {point.label.split()[0]}s" for point in points
                    if point.domain not in ("port", "unknown")})
    if any(point.domain == "unknown" for point in points):
        parts.append("cone over limit")
    if len(ports) > 2:
        parts.append(f"{len(ports)} ports")
    elif ports:
        parts.append(f"port{'s' if len(ports) > 1 else ''} {' '.join(ports)}")
    return "logic of " + ", ".join(parts)


class Chain:
    def __init__(self, head, members, launches, captures, levels, scan_clock):
        self.head = head
        self.members = members
        self.launches = launches
        self.captures = captures
        self.levels = levels
        self.capture_pins = ", ".join(sorted({point.label for point in captures}))
        self.capture_clocks = ", ".join(sorted({point.domain for point in captures}))
        self.launch = launch_text(launches)

        launch_domains = {point.domain for point in launches}
        capture_domains = {point.domain for point in captures}
        if "port" in capture_domains:
            self.cause = "output port budget"
        elif "port" in launch_domains:
            self.cause = "input port budget"
        elif "unknown" in launch_domains | capture_domains:
            self.cause = "not traced"
        elif launch_domains == {"constant"}:
            self.cause = "constant"
        elif launch_domains != capture_domains or len(capture_domains) > 1:
            self.cause = f"{scan_clock} through different trees" if levels else "different clocks"
        elif any(point.label.startswith(("SRAM", "macro")) for point in captures):
            self.cause = "SRAM input"
        elif all(point.label.split()[-1] in ("SCD", "SCE") for point in captures):
            self.cause = "scan shift in one tree"
        else:
            self.cause = "functional path in one tree"

    @property
    def key(self):
        gates = ", ".join(sorted({level[3] for level in self.levels}))
        return self.cause, self.capture_pins, self.capture_clocks, self.launch, gates


# Tables

def area_of(design, instances):
    total = 0.0
    for instance in instances:
        cell = design.cell(instance)
        if cell.area is None:
            raise Failure(f"cell {cell.name} has no area in its Liberty")
        total += cell.area
    return total


def power_of(table, instances):
    if table is None:
        return None
    total = 0.0
    for instance in instances:
        if instance not in table:
            raise Failure(f"instance {instance} has no row in the power table")
        total += table[instance][1]
    return total


def class_figures(run):
    figures = {}
    for chain in run.chains:
        row = figures.setdefault(chain.key, {"chains": 0, "members": [], "levels": []})
        row["chains"] += 1
        row["members"] += chain.members
        row["levels"] += chain.levels
    for row in figures.values():
        row["cells"] = len(row["members"])
        row["area"] = area_of(run.design, row["members"])
        row["watts"] = power_of(run.table, row["members"])
    return figures


def repair_figures(run):
    members = collections.defaultdict(list)
    for instance in run.design.netlist:
        match = REPAIR.match(instance)
        if match:
            members[match.group(1)].append(instance)
    return {kind: {"cells": len(members[kind]), "area": area_of(run.design, members[kind]),
                   "watts": power_of(run.table, members[kind])} for kind in REPAIR_KINDS}


def summed(rows):
    rows = list(rows)
    watts = [row["watts"] for row in rows]
    return {"chains": sum(row.get("chains", 0) for row in rows), "cells": sum(row["cells"] for row in rows),
            "area": sum(row["area"] for row in rows), "watts": None if None in watts else sum(watts)}


def span(values):
    return f"{min(values)}" if min(values) == max(values) else f"{min(values)}-{max(values)}"


def levels_text(levels):
    if not levels:
        return ""
    return " / ".join(span([level[index] for level in levels]) for index in range(3))


def figure_header(run, suffix=""):
    return [f"Cells{suffix}", f"Area um2{suffix}"] + ([f"mW{suffix}"] if run.table is not None else [])


def figure_columns(row, run):
    columns = [f"{row['cells']:,}", f"{row['area']:,.1f}"]
    if run.table is not None:
        columns.append(f"{row['watts'] * 1e3:.3f}")
    return columns


def report(run, earlier):
    suffix = f" {earlier.label}" if earlier else ""
    empty = {"chains": 0, "cells": 0, "area": 0.0, "watts": 0.0, "levels": []}

    header = ["Cause", "Capture pin", "Capture clock", "Launch", "Gates apart", "Levels", "Chains"]
    header += figure_header(run)
    figures = class_figures(run)
    before = class_figures(earlier) if earlier else {}
    if earlier:
        header += [f"Chains{suffix}"] + figure_header(earlier, suffix)
    rows = []
    for key in sorted(set(figures) | set(before), key=lambda key: (-figures.get(key, empty)["cells"], key)):
        row = figures.get(key, empty)
        line = list(key) + [levels_text(row["levels"]), f"{row['chains']:,}"] + figure_columns(row, run)
        if earlier:
            old = before.get(key, empty)
            line += [f"{old['chains']:,}"] + figure_columns(old, earlier)
        rows.append(line)
    total = summed(figures.values())
    line = ["All hold cells", "", "", "", "", "", f"{total['chains']:,}"] + figure_columns(total, run)
    if earlier:
        old = summed(before.values())
        line += [f"{old['chains']:,}"] + figure_columns(old, earlier)
    rows.append(line)
    scan_clock = run.design.scan_clock
    text = ["Hold cells by cause", "",
            f"Gates apart: clock gates on one {scan_clock} path only, to the launch or the capture register, on "
            "one side or both (shared: none)",
            f"Levels: cells from {scan_clock} to the launch clock pin / to the capture clock pin / shared by both "
            "paths", "", render(header, rows), ""]

    header = ["Kind"] + figure_header(run)
    figures = repair_figures(run)
    if earlier:
        before = repair_figures(earlier)
        header += figure_header(earlier, suffix)
    rows = []
    for kind in REPAIR_KINDS + ["All repair buffers"]:
        row = figures.get(kind) or summed(figures.values())
        line = [kind] + figure_columns(row, run)
        if earlier:
            line += figure_columns(before.get(kind) or summed(before.values()), earlier)
        rows.append(line)
    text += ["Repair buffers by name prefix", "", render(header, rows), ""]
    return "\n".join(text)


def listed(names, shown=4):
    names = sorted(names)
    more = f" and {len(names) - shown} more" if len(names) > shown else ""
    return " ".join(names[:shown]) + more


def chain_lines(chains):
    lines = ["head\tcells\tcause\tlaunch\tcapture\tgates apart\tlevels\tlaunch points\tcapture pins"]
    for chain in chains:
        captures = ", ".join(sorted({f"{point.label} {point.domain}" for point in chain.captures}))
        lines.append("\t".join([chain.head, str(len(chain.members)), chain.cause, chain.launch, captures,
                                chain.key[-1], levels_text(chain.levels),
                                listed(point.where for point in chain.launches),
                                listed(point.where for point in chain.captures)]))
    return "\n".join(lines) + "\n"


class Run:
    def __init__(self, netlist, instances, cells, clocks, scan_clock, label=""):
        self.design = Design(netlist, cells, clocks, scan_clock)
        self.table = None
        if instances:
            self.table = read_instances(instances)
            check_match(self.table, self.design.netlist)
        self.chains = self.design.chains()
        self.label = label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--instances", help="power/instances.tsv of the sign-off run on that netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--baseline-netlist", help="final netlist of an earlier run, for columns beside")
    parser.add_argument("--baseline-instances", help="power/instances.tsv of that run")
    parser.add_argument("--baseline-label", default="before")
    parser.add_argument("--chains", help="file for one line a hold chain, tab separated")
    parser.add_argument("--out", help="table file, besides standard output")
    args = parser.parse_args()
    if args.baseline_instances and not args.baseline_netlist:
        parser.error("--baseline-instances needs --baseline-netlist")
    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        run = Run(args.netlist, args.instances, cells, args.clock, args.scan_clock)
        earlier = None
        if args.baseline_netlist:
            earlier = Run(args.baseline_netlist, args.baseline_instances, cells, args.clock, args.scan_clock,
                          args.baseline_label)
        text = report(run, earlier)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if args.chains:
        with open(args.chains, "w") as handle:
            handle.write(chain_lines(run.chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
