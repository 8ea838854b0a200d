#!/usr/bin/env python3
"""Logic patch of a metal-only functional ECO, from the base layout's netlist and the new netlist."""

import argparse
import collections
import itertools
import json
import os
import re
import subprocess
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
DEFAULT_SPARES = ["nand2_2", "nor2_2", "inv_2", "a21oi_2", "o21ai_2", "a22oi_2", "mux2_2", "xor2_2",
                  "nand3_2", "nor3_2", "dfrtp_2", "buf_8", "conb_1"]


# Liberty

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_][\w]*)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                       r'|([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*;)')
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        # A statement of another form is skipped to the end of its line
        if not match:
            if not text[position:].strip():
                break
            end = text.find("\n", position)
            position = len(text) if end < 0 else end + 1
            continue
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "args": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(open(path).read())
        for library in root["groups"]:
            for group in library["groups"]:
                if group["kind"] != "cell":
                    continue
                cell = {"pins": {}, "functions": {}, "ff": None, "box": False, "clock_pins": set()}
                for item in group["groups"]:
                    if item["kind"] == "pin":
                        name = re.sub(r"\[.*", "", item["args"])
                        direction = item["attrs"].get("direction")
                        if direction not in ("input", "output"):
                            continue
                        cell["pins"][name] = direction
                        if item["attrs"].get("clock") == "true" or item["attrs"].get("clock_gate_clock_pin") == "true":
                            cell["clock_pins"].add(name)
                        if direction == "output":
                            if "function" in item["attrs"]:
                                cell["functions"][name] = item["attrs"]["function"]
                            else:
                                cell["box"] = True
                    elif item["kind"] == "bus":
                        cell["pins"][item["args"]] = item["attrs"].get("direction")
                        cell["box"] = True
                    elif item["kind"] == "ff":
                        cell["ff"] = dict(item["attrs"], state=[name.strip().strip('"') for name in item["args"].split(",")])
                    elif item["kind"] in ("latch", "statetable"):
                        cell["box"] = True
                if cell["ff"] is None and not cell["functions"]:
                    cell["box"] = True
                cells[group["args"]] = cell
    return cells


def expression_tokens(function):
    return re.findall(r"[A-Za-z_][\w]*|[!&|^+*()']|[01]", function)


def expression_verilog(function, signal):
    """Liberty function as a Verilog expression, each pin or state name replaced by signal(name)."""
    out = []
    previous = None
    for item in expression_tokens(function):
        operand = re.match(r"[A-Za-z_]", item) or item in "01"
        if operand and previous == "operand":
            out.append("&")
        if item == "!":
            out.append("~")
        elif item in "+|":
            out.append("|")
        elif item in "*&":
            out.append("&")
        elif item == "^":
            out.append("^")
        elif item == "'":
            raise SystemExit("Liberty function %s: postfix negation is not read" % function)
        elif item in "()":
            out.append(item)
        elif item in "01":
            out.append("1'b" + item)
        else:
            out.append(signal(item))
        previous = "operand" if (operand or item == ")") else "operator"
    return " ".join(out)


def expression_pins(function):
    return {item for item in expression_tokens(function) if re.match(r"[A-Za-z_]", item)}


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("number", match.group(4))
        else:
            yield ("punct", match.group(5))


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = collections.OrderedDict()
        self.port_order = []
        self.ranges = {}
        self.wires = collections.OrderedDict()
        self.assigns = []
        self.instances = collections.OrderedDict()
        self.parse(list(verilog_tokens(open(path).read())))

    def parse(self, tokens):
        index = 0

        def take():
            nonlocal index
            index += 1
            return tokens[index - 1]

        def peek():
            return tokens[index][1]

        def expression():
            if peek() == "{":
                take()
                bits = []
                while True:
                    bits += expression()
                    if take()[1] == "}":
                        return bits
            kind, value = take()
            if kind == "const":
                return constant_bits(value)
            if peek() == "[":
                take()
                high = int(take()[1])
                if peek() == ":":
                    take()
                    low = int(take()[1])
                    take()
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
                take()
                return ["%s[%d]" % (value, high)]
            return self.bits(value)

        while index < len(tokens) and peek() != "module":
            take()
        take()
        self.name = take()[1]
        take()
        while peek() != ")":
            kind, value = take()
            if kind == "name":
                self.port_order.append(value)
        take()
        take()
        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        self.ranges[name] = span
                    if keyword == "wire":
                        self.wires[name] = span
                    else:
                        self.ports[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                left = expression()
                take()
                right = expression()
                take()
                self.assigns += list(zip(left, right))
            else:
                if peek() == "#":
                    depth = 0
                    take()
                    while True:
                        item = take()[1]
                        depth += {"(": 1, ")": -1}.get(item, 0)
                        if depth == 0:
                            break
                name = take()[1]
                take()
                pins = collections.OrderedDict()
                while peek() != ")":
                    if take()[1] != ".":
                        continue
                    pin = take()[1]
                    take()
                    pins[pin] = expression() if peek() != ")" else []
                    take()
                    if peek() == ",":
                        take()
                take()
                take()
                self.instances[name] = (keyword, pins)

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]

    def pin_bits(self, instance):
        """Pin connections bit by bit, bus pins as name[i] from the highest bit down."""
        kind, pins = self.instances[instance]
        out = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                out[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    out["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
        return out

    def resolve(self):
        """Every net alias of an assign mapped to its driven side."""
        alias = {}
        for left, right in self.assigns:
            alias[left] = right

        def find(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        return find

    def write(self, path, extra_wires=()):
        def escape(name):
            if re.fullmatch(r"[A-Za-z_][\w$]*", name):
                return name
            return "\\" + name + " "

        def reference(bit):
            if bit.startswith("1'b"):
                return bit
            match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
            if match and match.group(1) in self.ranges:
                return "%s[%s]" % (escape(match.group(1)), match.group(2))
            return escape(bit)

        with open(path, "w") as out:
            out.write("module %s (%s);\n" % (self.name, ",\n    ".join(escape(name) for name in self.port_order)))
            for name, kind in self.ports.items():
                span = self.ranges.get(name)
                out.write(" %s %s%s;\n" % (kind, "[%d:%d] " % span if span else "", escape(name)))
            for name, span in self.wires.items():
                out.write(" wire %s%s;\n" % ("[%d:%d] " % span if span else "", escape(name)))
            for name in extra_wires:
                out.write(" wire %s;\n" % escape(name))
            for left, right in self.assigns:
                out.write(" assign %s = %s;\n" % (reference(left), reference(right)))
            for name, (kind, pins) in self.instances.items():
                connections = []
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections.append(".%s(%s)" % (pin, reference(bits[0])))
                    else:
                        connections.append(".%s({%s})" % (pin, ", ".join(reference(bit) for bit in bits)))
                out.write(" %s %s (%s);\n" % (kind, escape(name), ",\n    ".join(connections)))
            out.write("endmodule\n")


# Combinational models cut at registers, boxes and ports

class Model:
    """Nets of one netlist as Verilog expressions, with the cut points as shared inputs."""

    def __init__(self, netlist, prefix, holds, revision, tie_cuts, ignored_ports):
        self.netlist = netlist
        self.prefix = prefix
        self.holds = holds
        self.revision = revision
        self.tie_cuts = tie_cuts
        self.find = netlist.resolve()
        self.driver = {}
        self.compare = collections.OrderedDict()
        self.registers = {}
        cells = netlist.cells
        for name in netlist.port_bits("input"):
            self.driver[name] = ("port", name)
        for name, (kind, _) in netlist.instances.items():
            cell = cells.get(kind)
            if cell is None:
                raise SystemExit("%s: no Liberty cell %s for %s" % (netlist.path, kind, name))
            pins = netlist.pin_bits(name)
            for pin, net in pins.items():
                base = re.sub(r"\[.*", "", pin)
                if cell["pins"].get(base) == "output":
                    self.driver[net] = ("cell", name, pin)
            if cell["ff"]:
                self.registers[name] = kind
                self.compare[("next", name)] = ("ff", name, cell["ff"]["next_state"])
                for control in ("clear", "preset"):
                    if control in cell["ff"]:
                        self.compare[(control, name)] = ("ff", name, cell["ff"][control])
            elif cell["box"]:
                for pin, net in pins.items():
                    base = re.sub(r"\[.*", "", pin)
                    if cell["pins"].get(base) == "input" and base not in cell["clock_pins"]:
                        self.compare[("input", name, pin)] = ("net", net)
        for name in netlist.port_bits("output"):
            if not any(re.fullmatch(pattern, name) for pattern in ignored_ports):
                self.compare[("output", name)] = ("net", name)

    def source(self, net):
        """The cut point a net starts at, or None where it comes from logic."""
        net = self.find(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", int(net[-1]))
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", self.prefix, net)
        if driver[0] == "port":
            if driver[1] in self.holds:
                return ("constant", self.holds[driver[1]])
            return ("port", driver[1])
        _, instance, pin = driver
        kind = self.netlist.instances[instance][0]
        cell = self.netlist.cells[kind]
        # Revision ties of the base are cut points. One that the base lacks is a constant.
        if self.revision.match(instance):
            if instance in self.tie_cuts:
                return ("tie", instance, pin)
            return ("constant", 1 if pin == "HI" else 0)
        if cell["ff"]:
            function = cell["functions"].get(pin, "")
            state = cell["ff"]["state"]
            if function.strip() == state[0]:
                return ("register", instance, pin, 0)
            if function.strip() == state[1]:
                return ("register", instance, pin, 1)
        if cell["box"] or cell["ff"]:
            return ("box", instance, pin)
        return None


class Writer:
    """One flat Verilog module of assigns, cut points as inputs."""

    def __init__(self):
        self.inputs = collections.OrderedDict()
        self.lines = []
        self.outputs = []
        self.count = itertools.count()

    def input_for(self, key):
        if key not in self.inputs:
            self.inputs[key] = "v%d" % len(self.inputs)
        return self.inputs[key]

    def cut_expression(self, point):
        if point[0] == "constant":
            return "1'b%d" % point[1]
        if point[0] == "register":
            variable = self.input_for(("register", point[1]))
            return "~" + variable if point[3] else variable
        if point[0] == "undriven":
            return self.input_for(point)
        return self.input_for(point)

    def add_model(self, model, compare_keys, tag, entries=None):
        """Assigns of every cell that the keys read, and one expression per key."""
        nets = {}

        def signal(net):
            net = model.find(net)
            if net not in nets:
                nets[net] = "%s%d" % (tag, next(self.count))
                pending.append(net)
            return nets[net]

        pending = []
        results = {}
        for key in compare_keys:
            entry = (entries or model.compare)[key]
            if entry[0] == "net":
                results[key] = signal(entry[1])
            else:
                _, instance, function = entry
                pins = model.netlist.pin_bits(instance)
                state = model.netlist.cells[model.netlist.instances[instance][0]]["ff"]["state"]

                def pin_signal(name, pins=pins, state=state, instance=instance):
                    if name == state[0]:
                        return self.input_for(("register", instance))
                    if name == state[1]:
                        return "(~%s)" % self.input_for(("register", instance))
                    return signal(pins[name])

                expression = expression_verilog(function, pin_signal)
                wire = "%s%d" % (tag, next(self.count))
                self.lines.append((wire, expression))
                results[key] = wire
        while pending:
            net = pending.pop()
            point = model.source(net)
            if point is not None:
                self.lines.append((nets[net], self.cut_expression(point)))
                continue
            _, instance, pin = model.driver[net]
            kind, _ = model.netlist.instances[instance]
            pins = model.netlist.pin_bits(instance)
            function = model.netlist.cells[kind]["functions"][pin]
            expression = expression_verilog(function, lambda name: signal(pins[name]))
            self.lines.append((nets[net], expression))
        return results

    def write(self, path, module):
        with open(path, "w") as out:
            ports = list(self.inputs.values()) + [name for name, _ in self.outputs]
            out.write("module %s (%s);\n" % (module, ", ".join(ports)))
            for name in self.inputs.values():
                out.write("  input %s;\n" % name)
            for name, _ in self.outputs:
                out.write("  output %s;\n" % name)
            for name, _ in self.lines:
                out.write("  wire %s;\n" % name)
            for name, expression in self.lines:
                out.write("  assign %s = %s;\n" % (name, expression))
            for name, expression in self.outputs:
                out.write("  assign %s = %s;\n" % (name, expression))
            out.write("endmodule\n")


def run(command, log, **options):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options).returncode
    if status != 0:
        sys.stdout.write(open(log).read()[-3000:])
        raise SystemExit("%s failed with exit %d (log %s)" % (command[0], status, log))


def aiger_outputs(path):
    """Output literals of a binary AIGER file."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]


# Step 1: changed registers

def settle(writer, work, name):
    """Outputs of a written module that can be 1, and those left undecided, by their index."""
    module = os.path.join(work, name + ".v")
    writer.write(module, name)
    aiger = os.path.join(work, name + ".aig")
    run(["yosys", "-q", "-p", "read_verilog %s; hierarchy -top %s; proc; flatten; techmap; opt_clean; "
         "aigmap; opt_clean; write_aiger -map %s.map %s" % (module, name, aiger, aiger)],
        os.path.join(work, name + "_yosys.log"))
    positions = {output: index for index, (output, _) in enumerate(writer.outputs)}
    order = {}
    for line in open(aiger + ".map"):
        words = line.split()
        if words[0] == "output":
            order[int(words[1])] = positions[words[3]]
    reduced = os.path.join(work, name + "_fraig.aig")
    run(["yosys-abc", "-c", "read_aiger %s; strash; fraig -C 5000; write_aiger %s" % (aiger, reduced)],
        os.path.join(work, name + "_abc.log"), env=dict(os.environ, TMPDIR="/tmp"))
    open_outputs = [index for index, literal in enumerate(aiger_outputs(reduced)) if literal != 0]

    # Each output left open is settled alone: SAT shows a difference, UNSAT that there is none.
    ones = []
    undecided = []
    if open_outputs:
        commands = ["read_aiger %s; cone -O %d; strash; sat -C 1000000" % (reduced, index) for index in open_outputs]
        log = os.path.join(work, name + "_sat.log")
        run(["yosys-abc", "-c", "; ".join(commands)], log, env=dict(os.environ, TMPDIR="/tmp"))
        verdicts = re.findall(r"\b(SATISFIABLE|UNSATISFIABLE|UNDECIDED)\b", open(log).read())
        if len(verdicts) != len(open_outputs):
            raise SystemExit("%s: %d verdicts for %d open outputs" % (log, len(verdicts), len(open_outputs)))
        for index, verdict in zip(open_outputs, verdicts):
            if verdict == "SATISFIABLE":
                ones.append(order[index])
            elif verdict == "UNDECIDED":
                undecided.append(order[index])
    return ones, undecided


def changed_points(base, new, work):
    """Compare points of the new netlist that the base lacks or computes differently."""
    common = [key for key in new.compare if key in base.compare]
    added = [key for key in new.compare if key not in base.compare]
    removed = [key for key in base.compare if key not in new.compare]
    writer = Writer()
    left = writer.add_model(base, common, "a")
    right = writer.add_model(new, common, "b")
    for index, key in enumerate(common):
        writer.outputs.append(("x%d" % index, "%s ^ %s" % (left[key], right[key])))
    ones, undecided = settle(writer, work, "miter")
    return common, added, removed, [common[index] for index in ones], [common[index] for index in undecided]


def enable_kept(new, base, names, work):
    """Registers of the base whose enable pin can stay: the new next state is Q wherever it is off."""
    writer = Writer()
    names = [name for name in names if "DE" in base.netlist.pin_bits(name)]
    if not names:
        return set()
    entries = {("enable", name): ("net", base.netlist.pin_bits(name)["DE"]) for name in names}
    enables = writer.add_model(base, list(entries), "a", entries)
    states = writer.add_model(new, [("next", name) for name in names], "b")
    for index, name in enumerate(names):
        writer.outputs.append(("z%d" % index, "~%s & (%s ^ %s)" % (
            enables[("enable", name)], states[("next", name)], writer.input_for(("register", name)))))
    ones, undecided = settle(writer, work, "enables")
    return {name for index, name in enumerate(names) if index not in ones and index not in undecided}


# Step 2: the changed cones on spare cells

def spare_types(def_path):
    """Cell types of the spare_* components of a DEF, or the planned set where it has none."""
    types = set()
    if def_path:
        in_components = False
        for line in open(def_path):
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)", line)
                if match:
                    types.add(match.group(2))
    if not types:
        print("spare cells: none in %s, the planned types are taken" % (def_path or "a base without DEF"))
        return [CELL_PREFIX + name for name in DEFAULT_SPARES]
    return sorted(types)


def cone_module(new, base, keys, path, reuse, kept):
    """The new netlist's logic behind keys as a module of assigns, cut points as named inputs.

    With reuse, a register of the base takes its present D net as an input, and the patch adds
    only the difference of the two functions to it, which synthesis can then simplify. Where the
    register keeps its enable, the difference is that of the next states.
    """
    writer = Writer()
    results = writer.add_model(new, keys, "n")
    reused = [key for key in keys if reuse and key[1] in base.registers]
    entries = {("d", key[1]): base.compare[("next", key[1])] if key[1] in kept
               else ("net", base.netlist.pin_bits(key[1])["D"]) for key in reused}
    present = writer.add_model(base, list(entries), "b", entries)
    for index, key in enumerate(keys):
        expression = results[key]
        if key in reused:
            expression = "%s ^ %s ^ %s" % (writer.input_for(("present", key[1], "D")), expression, present[("d", key[1])])
        writer.outputs.append(("y%d" % index, expression))
    writer.write(path, "eco_cone")
    return {name: key for key, name in writer.inputs.items()}


def mapped_gates(path, cells):
    """Instances of a mapped netlist as (type, name, {pin: net}) and its assigns."""
    netlist = Netlist(path, cells)
    find = netlist.resolve()
    gates = []
    for name, (kind, pins) in netlist.instances.items():
        gates.append((kind, name, {pin: find(bits[0]) for pin, bits in pins.items()}))
    outputs = {name: find(name) for name in netlist.port_bits("output")}
    return gates, outputs


def base_source(point, base, new_registers):
    """Where a cut point of the new netlist is found in the base layout."""
    kind = point[0]
    if kind == "constant":
        return {"constant": point[1]}
    if kind == "port":
        if point[1] not in base.driver:
            raise SystemExit("port %s is not an input of the base" % point[1])
        return {"port": point[1]}
    if kind == "register":
        if point[1] in new_registers:
            return {"new_register": point[1], "pin": "Q"}
        if point[1] not in base.netlist.instances:
            raise SystemExit("register %s is in neither the base nor the patch" % point[1])
        cell = base.netlist.cells[base.netlist.instances[point[1]][0]]
        state = [pin for pin, function in cell["functions"].items() if function.strip() == cell["ff"]["state"][0]]
        return {"instance": point[1], "pin": state[0]}
    if kind == "present":
        return {"present_net": {"instance": point[1], "pin": point[2]}}
    if kind in ("tie", "box"):
        if point[1] not in base.netlist.instances:
            if kind == "tie":
                return None
            raise SystemExit("%s %s is not in the base" % (kind, point[1]))
        return {"instance": point[1], "pin": point[2]}
    raise SystemExit("cut point %s cannot be found in the base" % (point,))


def shared_register(new, base, instance, pin):
    """A register of both netlists whose pin shares the new register's net in the new netlist."""
    net = new.find(new.netlist.pin_bits(instance)[pin])
    module = instance.rsplit(".", 1)[0]
    candidates = []
    for name in new.registers:
        if name == instance or name not in base.registers:
            continue
        pins = new.netlist.pin_bits(name)
        if pin in pins and new.find(pins[pin]) == net:
            candidates.append((not name.startswith(module + "."), name))
    if not candidates:
        return None
    return {"instance": min(candidates)[1], "pin": pin}


def source_label(source, names):
    if "constant" in source:
        return "1'b%d" % source["constant"]
    if "port" in source:
        return source["port"]
    if "gate" in source:
        return names[source["gate"]]
    if "new_register" in source:
        return source["new_register"] + "/Q"
    if "present_net" in source:
        return "%s/%s.present" % (source["present_net"]["instance"], source["present_net"]["pin"])
    return "%s/%s" % (source["instance"], source["pin"])


def write_patch_netlist(patch, path):
    """The patch alone, its boundary nets named INSTANCE/PIN or by port, its outputs by sink."""
    names = {gate["name"]: gate["name"] + "_" + gate["output"] for gate in patch["gates"]}
    inputs = set()
    outputs = []
    instances = []

    def label(source):
        text = source_label(source, names)
        if not text.startswith("1'b") and "gate" not in source and "new_register" not in source:
            inputs.add(text)
        return text

    for gate in patch["gates"]:
        pins = [(pin, label(source)) for pin, source in sorted(gate["inputs"].items())]
        instances.append((gate["type"], gate["name"], pins + [(gate["output"], names[gate["name"]])]))
    for register in patch["new_registers"]:
        clock = label(register["clock"])
        reset = label(register["reset"]) if register["reset"] else "1'b1"
        pins = [("CLK", clock), ("D", label(register["d"])), ("RESET_B", reset), ("Q", register["name"] + "/Q")]
        instances.append((register["type"], register["name"], pins))
    for sink in patch["sinks"]:
        net = "%s/%s" % (sink["instance"], sink["pin"])
        outputs.append((net, label(sink["source"])))

    def escape(name):
        return name if re.fullmatch(r"[A-Za-z_][\w$]*|1'b[01]", name) else "\\" + name + " "

    with open(path, "w") as out:
        ports = sorted(inputs) + [net for net, _ in outputs]
        out.write("module eco_patch (%s);\n" % ",\n    ".join(escape(name) for name in ports))
        for name in sorted(inputs):
            out.write(" input %s;\n" % escape(name))
        for net, _ in outputs:
            out.write(" output %s;\n" % escape(net))
        for name in sorted(set(names.values()) | {r["name"] + "/Q" for r in patch["new_registers"]}):
            out.write(" wire %s;\n" % escape(name))
        for net, source in outputs:
            out.write(" assign %s = %s;\n" % (escape(net), escape(source)))
        for kind, name, pins in instances:
            connections = ",\n    ".join(".%s(%s)" % (pin, escape(net)) for pin, net in pins)
            out.write(" %s %s (%s);\n" % (kind, escape(name), connections))
        out.write("endmodule\n")


# Step 4: base netlist with the patch

def source_net(source, base, netlist, names, constants):
    if "constant" in source:
        return constants[source["constant"]]
    if "port" in source:
        return source["port"]
    if "gate" in source:
        return names[source["gate"]]
    if "new_register" in source:
        return names[source["new_register"]]
    if "present_net" in source:
        return names[("present", source["present_net"]["instance"], source["present_net"]["pin"])]
    pins = netlist.pin_bits(source["instance"])
    return pins[source["pin"]]


def splice(base_path, patch, cells, out_path, swap=None):
    netlist = Netlist(base_path, cells)
    extra = []
    names = {}
    for gate in patch["gates"]:
        names[gate["name"]] = "eco_net_" + gate["name"]
        extra.append(names[gate["name"]])
    for register in patch["new_registers"]:
        names[register["name"]] = "eco_net_q_%d" % len(names)
        extra.append(names[register["name"]])
    constants = {0: "1'b0", 1: "1'b1"}
    for sink in patch["sinks"]:
        names[("present", sink["instance"], sink["pin"])] = netlist.pin_bits(sink["instance"])[sink["pin"]]

    # Ties flipped
    for tie in patch["ties"]:
        kind, pins = netlist.instances[tie["instance"]]
        pins[tie["to"]], pins[tie["from"]] = pins[tie["from"]], ["eco_open_%s" % len(extra)]
        extra.append(pins[tie["from"]][0])

    for gate in patch["gates"]:
        pins = collections.OrderedDict()
        for pin, source in gate["inputs"].items():
            pins[pin] = [source_net(source, None, netlist, names, constants)]
        pins[gate["output"]] = [names[gate["name"]]]
        netlist.instances[gate["name"]] = (gate["type"], pins)
    if swap:
        gate_name, first, second = swap
        pins = netlist.instances[gate_name][1]
        pins[first], pins[second] = pins[second], pins[first]

    for register in patch["new_registers"]:
        clock = netlist.pin_bits(register["clock"]["instance"])[register["clock"]["pin"]]
        reset = netlist.pin_bits(register["reset"]["instance"])[register["reset"]["pin"]] if register["reset"] else "1'b1"
        pins = collections.OrderedDict([
            ("CLK", [clock]),
            ("D", [source_net(register["d"], None, netlist, names, constants)]),
            ("RESET_B", [reset]),
            ("Q", [names[register["name"]]]),
        ])
        netlist.instances[register["name"]] = (register["type"], pins)
    for sink in patch["sinks"]:
        pins = netlist.instances[sink["instance"]][1]
        pins[sink["pin"]] = [source_net(sink["source"], None, netlist, names, constants)]
    netlist.write(out_path, extra)


def swappable_gate(patch, cells):
    """A gate and two of its inputs whose exchange changes the gate's function."""
    for gate in patch["gates"]:
        function = cells[gate["type"]]["functions"][gate["output"]]
        pins = sorted(gate["inputs"])
        for first, second in itertools.combinations(pins, 2):
            if gate["inputs"][first] == gate["inputs"][second]:
                continue
            for values in itertools.product((0, 1), repeat=len(pins)):
                assignment = dict(zip(pins, values))
                swapped = dict(assignment, **{first: assignment[second], second: assignment[first]})
                if evaluate(function, assignment) != evaluate(function, swapped):
                    return gate["name"], first, second
    return None


def evaluate(function, values):
    expression = expression_verilog(function, lambda name: str(values[name]))
    expression = expression.replace("1'b", "").replace("~", " not ").replace("&", " and ").replace("|", " or ")
    return int(eval(expression)) & 1


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--map-command", required=True, help="maps OUT CONE LIB CELLS... onto the named cells")
    parser.add_argument("--spare-def", help="base DEF whose spare_* components give the cell types")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held in functional mode")
    parser.add_argument("--ignore-port", action="append", default=[r"scan_out\[\d+\]"],
                        help="output port (regular expression) that the scan chains drive")
    parser.add_argument("--revision", default=r"u_ahb\.u_revision\.g_bit\[\d+\]\.u_tie$")
    parser.add_argument("--bad-patch", action="store_true", help="also write a netlist with one gate's pins swapped")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells = read_liberty(args.liberty)
    holds = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    revision = re.compile(args.revision)
    base_netlist = Netlist(args.base, cells)
    new_netlist = Netlist(args.new, cells)

    # Revision ties
    # A tie of the new netlist takes the output that its loads use; where the base holds the same
    # tie on the other output, that connection is flipped in metal. A tie absent from the base
    # leaves its bit to the comparison.
    def used_output(netlist, instance):
        pins = netlist.pin_bits(instance)
        find = netlist.resolve()
        loaded = {find(net) for name, (kind, other) in netlist.instances.items() if name != instance
                  for net in netlist.pin_bits(name).values()}
        loaded |= {find(name) for name in netlist.port_bits("output")}
        used = [pin for pin in ("HI", "LO") if pin in pins and find(pins[pin]) in loaded]
        return used

    ties = []
    base_ties = set()
    new_tie_names = [name for name in new_netlist.instances if revision.match(name)]
    for name in new_tie_names:
        if name not in base_netlist.instances:
            print("revision tie %s: not in the base" % name)
            continue
        base_ties.add(name)
        new_used = used_output(new_netlist, name)
        base_used = used_output(base_netlist, name)
        if len(new_used) != 1 or len(base_used) != 1:
            raise SystemExit("revision tie %s: outputs used %s in the new netlist, %s in the base" % (name, new_used, base_used))
        if new_used != base_used:
            ties.append({"instance": name, "from": base_used[0], "to": new_used[0]})
    for tie in ties:
        kind, pins = base_netlist.instances[tie["instance"]]
        pins[tie["to"]], pins[tie["from"]] = pins[tie["from"]], ["eco_tie_open"]

    base = Model(base_netlist, "base", holds, revision, base_ties, args.ignore_port)
    new = Model(new_netlist, "new", holds, revision, base_ties, args.ignore_port)

    # Step 1
    common, added, removed, differing, undecided = changed_points(base, new, args.out)
    if undecided:
        raise SystemExit("comparison undecided on %s" % ", ".join(map(str, undecided)))
    new_registers = sorted({key[1] for key in added if key[0] == "next"})
    changed = sorted({key[1] for key in differing if key[0] == "next"})
    other = [key for key in differing if key[0] != "next"] + \
            [key for key in added if key[0] not in ("next", "clear", "preset")]
    with open(os.path.join(args.out, "changed_registers.txt"), "w") as out:
        for name in new_registers:
            out.write("%s new\n" % name)
        for name in changed:
            out.write("%s changed\n" % name)
    print("compared %d points: %d differ, %d only in the new netlist, %d only in the base"
          % (len(common), len(differing), len(added), len(removed)))
    for name in new_registers:
        print("register %s: new" % name)
    for name in changed:
        print("register %s: next state changed" % name)
    for key in other:
        print("point %s: changed, not a register's next state" % (key,))
    if other:
        raise SystemExit("changes outside register next states are not patched")

    # Step 2
    keys = [("next", name) for name in new_registers + changed]
    if not keys:
        raise SystemExit("nothing to patch")
    for name in new_registers:
        ff = cells[new_netlist.instances[name][0]]["ff"]
        if "preset" in ff:
            raise SystemExit("new register %s has a preset, which no spare flop offers" % name)
    spares = spare_types(args.spare_def)
    logic_types = [name for name in spares if not cells[name]["ff"] and "conb" not in name]
    flop_types = [name for name in spares if cells[name]["ff"] and "clear" in cells[name]["ff"]]
    tie_types = [name for name in spares if "conb" in name]

    # The whole cone and the difference on the present D nets are both mapped, and the smaller kept.
    kept = enable_kept(new, base, changed, args.out)
    forms = {}
    for form in ("cone", "difference"):
        cone_path = os.path.join(args.out, form + ".v")
        inputs = cone_module(new, base, keys, cone_path, form == "difference", kept)
        mapped_path = os.path.join(args.out, form + "_mapped.v")
        run(args.map_command.split() + [mapped_path, cone_path, args.liberty[0]] + logic_types + tie_types,
            os.path.join(args.out, form + "_map.log"))
        gates, outputs = mapped_gates(mapped_path, cells)
        size = len([gate for gate in gates if gate[0] not in tie_types])
        print("mapped %s: %d gates" % (form, size))
        forms[form] = (size, inputs, gates, outputs)
    form = min(forms, key=lambda name: forms[name][0])
    _, inputs, gates, outputs = forms[form]
    print("patch from the %s" % form)

    # Step 3
    net_source = {}
    for name, key in inputs.items():
        source = base_source(key, base, new_registers)
        if source is None:
            source = {"constant": 1 if key[2] == "HI" else 0}
        net_source[name] = source
    net_source["1'b0"] = {"constant": 0}
    net_source["1'b1"] = {"constant": 1}
    patch_gates = []
    for kind, name, pins in gates:
        cell = cells[kind]
        if kind in tie_types:
            for pin, net in pins.items():
                net_source[net] = {"constant": 1 if pin == "HI" else 0}
            continue
        output = [pin for pin in pins if cell["pins"].get(pin) == "output"][0]
        gate_name = "eco_%d" % len(patch_gates)
        net_source[pins[output]] = {"gate": gate_name, "pin": output}
        patch_gates.append({"name": gate_name, "type": kind, "output": output,
                            "inputs": {pin: net for pin, net in pins.items() if pin != output}})
    for gate in patch_gates:
        gate["inputs"] = {pin: net_source[net] for pin, net in gate["inputs"].items()}
    results = {index: net_source[net] for index, net in ((int(name[1:]), net) for name, net in outputs.items())}

    sinks = []
    registers = []
    for index, key in enumerate(keys):
        name = key[1]
        if name in new_registers:
            kind = new_netlist.instances[name][0]
            ff = cells[kind]["ff"]
            reset = shared_register(new, base, name, "RESET_B") if "clear" in ff else None
            if "clear" in ff and reset is None:
                raise SystemExit("new register %s: no register of the base shares its reset" % name)
            clock = shared_register(new, base, name, "CLK")
            if clock is None:
                raise SystemExit("new register %s: no register of the base shares its clock" % name)
            registers.append({"name": name, "type": flop_types[0], "d": results[index],
                              "clock": clock, "reset": reset})
        else:
            kind = base_netlist.instances[name][0]
            sinks.append({"instance": name, "pin": "D", "source": results[index]})
            if "DE" in cells[kind]["pins"] and not (form == "difference" and name in kept):
                sinks.append({"instance": name, "pin": "DE", "source": {"constant": 1}})
    patch = {"gates": patch_gates, "new_registers": registers, "sinks": sinks, "ties": ties,
             "changed_registers": changed, "cell_types": spares}
    patch_path = os.path.join(args.out, "patch.json")
    json.dump(patch, open(patch_path, "w"), indent=1)
    counts = collections.Counter(gate["type"].replace(CELL_PREFIX, "") for gate in patch_gates)
    counts.update(register["type"].replace(CELL_PREFIX, "") for register in registers)
    print("patch: %d gates, %d registers (%s), %d sinks, %d ties flipped"
          % (len(patch_gates), len(registers), ", ".join("%s %d" % item for item in sorted(counts.items())),
             len(sinks), len(ties)))

    write_patch_netlist(patch, os.path.join(args.out, "patch.v"))

    # Step 4
    splice(args.base, patch, cells, os.path.join(args.out, "patched.v"))
    if args.bad_patch:
        swap = swappable_gate(patch, cells)
        if swap is None:
            raise SystemExit("no gate whose pins can be swapped to a new function")
        splice(args.base, patch, cells, os.path.join(args.out, "patched_bad.v"), swap)
        print("bad patch: %s with %s and %s swapped" % swap)


if __name__ == "__main__":
    main()
