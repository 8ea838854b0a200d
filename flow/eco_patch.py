#!/usr/bin/env python3
"""Logic patch of a metal-only functional ECO, from the base layout's netlist and the new netlist."""

import argparse
import collections
import itertools
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402

CELL_PREFIX = "sky130_fd_sc_hd__"
DEFAULT_SPARES = ["nand2_2", "nor2_2", "inv_2", "a21oi_2", "o21ai_2", "a22oi_2", "mux2_2", "xor2_2",
                  "nand3_2", "nor3_2", "sdfrtp_2", "buf_8", "conb_1"]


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

    def add_model(self, model, compare_keys, tag, entries=None, cuts=None):
        """Assigns of every cell that the keys read, and one expression per key.

        A net in cuts is read from an input of its own, possibly inverted, and not traced further.
        """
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
            if cuts and net in cuts:
                key, inverted = cuts[net]
                self.lines.append((nets[net], ("~" if inverted else "") + self.input_for(key)))
                continue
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

    def write(self, path, module, outputs=None):
        outputs = self.outputs if outputs is None else outputs
        with open(path, "w") as out:
            ports = list(self.inputs.values()) + [name for name, _ in outputs]
            out.write("module %s (%s);\n" % (module, ", ".join(ports)))
            for name in self.inputs.values():
                out.write("  input %s;\n" % name)
            for name, _ in outputs:
                out.write("  output %s;\n" % name)
            for name, _ in self.lines:
                out.write("  wire %s;\n" % name)
            for name, expression in self.lines:
                out.write("  assign %s = %s;\n" % (name, expression))
            for name, expression in outputs:
                out.write("  assign %s = %s;\n" % (name, expression))
            out.write("endmodule\n")


def run(command, log, **options):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options).returncode
    if status != 0:
        sys.stdout.write(open(log).read()[-3000:])
        raise SystemExit("%s failed with exit %d (log %s)" % (command[0], status, log))


# Step 1: registers whose next state the change touches, proved

def enable_kept(new, base, names, work, command):
    """Registers of the base whose enable pin can stay: the new next state is Q wherever it is off."""
    writer = Writer()
    names = [name for name in names if "DE" in base.netlist.pin_bits(name)]
    if not names:
        return set()
    entries = {("enable", name): ("net", base.netlist.pin_bits(name)["DE"]) for name in names}
    enables = writer.add_model(base, list(entries), "a", entries)
    states = writer.add_model(new, [("next", name) for name in names], "b")
    golden = ["~%s & (%s ^ %s)" % (enables[("enable", name)], states[("next", name)],
                                   writer.input_for(("register", name))) for name in names]
    differ = prove(writer, golden, ["1'b0"] * len(names), work, "enables", command)
    return {name for index, name in enumerate(names) if index not in differ}


# Proofs

def prove(writer, golden, candidate, work, name, command):
    """Indices of the outputs at which two expressions over the writer's inputs can differ.

    The equivalence command gets the two sides as modules of the same ports and lists the outputs
    that differ. A proof that it cannot decide stops the patch.
    """
    if not golden:
        return set()
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    names = ["o%d" % index for index in range(len(golden))]
    writer.write(os.path.join(folder, "golden.v"), name, list(zip(names, golden)))
    writer.write(os.path.join(folder, "candidate.v"), name, list(zip(names, candidate)))
    listing = os.path.join(folder, "differ.txt")
    run(command.split() + [os.path.join(folder, "work"), os.path.join(folder, "golden.v"),
                           os.path.join(folder, "candidate.v"), name, listing],
        os.path.join(folder, "prove.log"))
    differ = set()
    for line in open(listing):
        word = line.strip()
        if not word:
            continue
        if word not in names:
            raise SystemExit("%s: %s is no output of the proof" % (listing, word))
        differ.add(names.index(word))
    return differ


# Cut points: nets of the base that compute a point of the new cone

SIGNATURE_BITS = 16384
MASK = (1 << SIGNATURE_BITS) - 1


class Simulator:
    """Values of nets under random values of the cut points, all bits of a word at once."""

    def __init__(self, values):
        self.values = values
        self.compiled = {}

    def point_value(self, point):
        if point[0] == "constant":
            return MASK if point[1] else 0
        if point[0] == "register":
            value = self.variable(("register", point[1]))
            return value ^ MASK if point[3] else value
        return self.variable(point)

    def variable(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(SIGNATURE_BITS)
        return self.values[key]

    def function(self, function):
        if function not in self.compiled:
            expression = expression_verilog(function, lambda name: "p[%r]" % name)
            expression = expression.replace("1'b0", "0").replace("1'b1", "-1")
            self.compiled[function] = eval("lambda p: " + expression)
        return self.compiled[function]

    def nets(self, model, nets):
        """Each net's value, every net of its fan-in included."""
        memo = {}
        stack = [model.find(net) for net in nets]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            point = model.source(net)
            if point is not None:
                memo[net] = self.point_value(point)
                stack.pop()
                continue
            _, instance, pin = model.driver[net]
            kind, _ = model.netlist.instances[instance]
            pins = model.netlist.pin_bits(instance)
            function = model.netlist.cells[kind]["functions"][pin]
            inputs = {name: model.find(pins[name]) for name in expression_pins(function)}
            waiting = [other for other in inputs.values() if other not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[net] = self.function(function)({name: memo[other] for name, other in inputs.items()}) & MASK
            stack.pop()
        return memo


def component_places(def_path):
    """Placed location of each component of a DEF, in um."""
    places = {}
    if not def_path:
        return places
    pattern = re.compile(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    dbu = 1000
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    return places


def def_nets(def_path):
    """Pins and wire layers of every net of a DEF."""
    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = False
    header = False
    for line in open(def_path):
        if line.startswith("NETS"):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            # A net's pins can run over several lines, up to its first '+'.
            if line.lstrip().startswith("- "):
                nets.append(([], set()))
                header = True
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if header:
                nets[-1][0].extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(line.split("+")[0]))
                header = "+" not in line and ";" not in line
            nets[-1][1].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    return nets


def untappable_pins(def_path, layers, liberty, wire):
    """Pins of the base nets that a patch must not tap, by reason.

    A net with wires on a frozen layer would be routed anew. A net whose driver the wiring
    estimate leaves no room for a further wire of wire["tap_reach"] um to a spare buffer would
    go over the slew target.
    """
    found = {"frozen": set(), "weak": set()}
    if not def_path:
        return found
    masters = {}
    places = component_places(def_path)
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = pattern.match(line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    library = open(liberty).read()
    cells = {}

    def cell(master):
        if master not in cells:
            try:
                text = spare_reach.cell_text(library, master)
                cells[master] = (spare_reach.output_pins(text),
                                 spare_reach.tables(text, "rise_transition") + spare_reach.tables(text, "fall_transition"))
            except (SystemExit, AttributeError):
                cells[master] = ((), [])
        return cells[master]

    def slew(tables, length, pins):
        load = (length * wire["wire_cap"] + pins * wire["pin_cap"]) / 1000.0
        return spare_reach.output_slew(tables, wire["input_slew"], load)

    for pins, wire_layers in def_nets(def_path):
        if wire_layers & set(layers):
            found["frozen"].update(pins)
            continue
        drivers = [(inst, pin) for inst, pin in pins if pin in cell(masters.get(inst, ""))[0]]
        points = [places[inst] for inst, _ in pins if inst in places]
        if len(drivers) != 1 or len(points) < 2:
            continue
        tables = cell(masters[drivers[0][0]])[1]
        if not tables:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        before = slew(tables, length, len(pins) - 1)
        after = slew(tables, length + wire["tap_reach"], len(pins))
        if after > max(wire["slew"], before + wire["slew_growth"]):
            found["weak"].update(pins)
    return found


def base_values(base, simulator, frozen=()):
    """Values of every net of the base that a cell drives, and the nets by value that a patch may tap.

    A net with wires on a frozen layer is routed anew once tapped, so it is never offered.
    """
    nets = [net for net, driver in base.driver.items() if driver[0] == "cell"]
    values = simulator.nets(base, nets)
    by_value = collections.defaultdict(list)
    for net in nets:
        net = base.find(net)
        driver = base.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1].startswith("spare_"):
            continue
        if "clk" in base.netlist.instances[driver[1]][0] or base.revision.match(driver[1]):
            continue
        if (driver[1], driver[2]) in frozen:
            continue
        by_value[values[net]].append(net)
    return values, by_value


def sweep_mapped(gates, outputs, inputs, cells, base, simulator, values, by_value, places, anchor, work,
                 command, alternatives_kept=8):
    """Gates of the mapped patch whose output a base net already computes, proved, with those nets.

    The patch is evaluated on the values that the base's simulation gave its inputs, each gate's
    output is paired with the base nets of the same value, and the equivalence command proves each
    pair before the gate may be replaced by a tap of the base net.
    """
    writer = Writer()
    present = {key: ("net", base.netlist.pin_bits(key[1])[key[2]]) for key in inputs.values() if key[0] == "present"}
    present_expressions = writer.add_model(base, list(present), "p", present)
    driver = {}
    for kind, name, pins in gates:
        for pin, net in pins.items():
            if cells[kind]["pins"].get(pin) == "output":
                driver[net] = (kind, name, pin)

    net_value = {"1'b0": 0, "1'b1": MASK}
    net_expression = {"1'b0": "1'b0", "1'b1": "1'b1"}
    for name, key in inputs.items():
        if key[0] == "present":
            net_value[name] = values[base.find(present[key][1])]
            net_expression[name] = present_expressions[key]
        elif key[0] == "register":
            net_value[name] = simulator.variable(("register", key[1]))
            net_expression[name] = writer.input_for(("register", key[1]))
        else:
            net_value[name] = simulator.point_value(key)
            net_expression[name] = writer.cut_expression(key)
    order = []

    def visit(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in net_value:
                stack.pop()
                continue
            if net not in driver:
                raise SystemExit("mapped patch: net %s has no driver" % net)
            kind, name, pin = driver[net]
            pins = [other for other_pin, other in gates_by_name[name][2].items() if other_pin != pin]
            waiting = [other for other in pins if other not in net_value]
            if waiting:
                stack.extend(waiting)
                continue
            function = cells[kind]["functions"][pin]
            connections = gates_by_name[name][2]
            net_value[net] = simulator.function(function)({p: net_value[connections[p]] for p in expression_pins(function)}) & MASK
            wire = "m%d" % len(order)
            writer.lines.append((wire, expression_verilog(function, lambda p: net_expression[connections[p]])))
            net_expression[net] = wire
            order.append(net)
            stack.pop()

    gates_by_name = {gate[1]: gate for gate in gates}
    for net in outputs.values():
        visit(net)

    def distance(net):
        place = places.get(base.driver[net][1])
        if place is None or anchor is None:
            return 0
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    pairs = []
    for net in order:
        for other in sorted(set(by_value.get(net_value[net], [])), key=distance)[:alternatives_kept]:
            pairs.append((net, other))
    entries = {("pair", index): ("net", pair[1]) for index, pair in enumerate(pairs)}
    right = writer.add_model(base, list(entries), "b", entries)
    golden = [net_expression[pair[0]] for pair in pairs]
    candidate = [right[("pair", index)] for index in range(len(pairs))]
    differ = prove(writer, golden, candidate, work, "taps", command)
    taps = collections.defaultdict(list)
    for index, (net, other) in enumerate(pairs):
        if index not in differ:
            taps[net].append(base.driver[other][1:])
    print("taps: %d of %d patch nets found in the base by simulation, %d pairs proved, %d refused"
          % (len({pair[0] for pair in pairs}), len(order), len(pairs) - len(differ), len(differ)))
    return taps


def register_copies(base, simulator, values, places, work, command, registers, alternatives_kept=8):
    """Buffered copies in the base of registers' outputs, proved, nearest each register first."""
    wanted = {simulator.variable(("register", name)): name for name in registers if name in base.registers}
    found = collections.defaultdict(list)
    for net, value in values.items():
        driver = base.driver.get(net)
        if value not in wanted or driver is None or driver[1].startswith("spare_") or base.source(net) is not None:
            continue
        if "clk" not in base.netlist.instances[driver[1]][0]:
            found[wanted[value]].append(net)

    def distance(name, net):
        here, there = places.get(name), places.get(base.driver[net][1])
        return 0 if here is None or there is None else abs(here[0] - there[0]) + abs(here[1] - there[1])

    pairs = []
    for name, nets in sorted(found.items()):
        pairs += [(name, net) for net in sorted(set(nets), key=lambda net: distance(name, net))[:alternatives_kept]]
    writer = Writer()
    entries = {("copy", index): ("net", pair[1]) for index, pair in enumerate(pairs)}
    right = writer.add_model(base, list(entries), "b", entries)
    golden = [writer.input_for(("register", pair[0])) for pair in pairs]
    candidate = [right[("copy", index)] for index in range(len(pairs))]
    differ = prove(writer, golden, candidate, work, "register_copies", command)
    copies = collections.defaultdict(list)
    for index, (name, net) in enumerate(pairs):
        if index not in differ:
            copies[name].append(base.driver[net][1:])
    print("register copies: %d buffered copies proved for %d registers, %d refused"
          % (sum(map(len, copies.values())), len(copies), len(differ)))
    return copies


def next_value(model, name, simulator):
    """Value of a register's next-state function."""
    _, instance, function = model.compare[("next", name)]
    pins = model.netlist.pin_bits(instance)
    state = model.netlist.cells[model.netlist.instances[instance][0]]["ff"]["state"]
    names = [pin for pin in expression_pins(function) if pin not in state]
    nets = simulator.nets(model, [pins[pin] for pin in names])
    register = simulator.variable(("register", instance))
    inputs = {pin: nets[model.find(pins[pin])] for pin in names}
    inputs.update({state[0]: register, state[1]: register ^ MASK})
    return simulator.function(function)(inputs) & MASK


def decompose(target, candidates, limit=4, care=MASK):
    """The fewest candidates whose AND is the target where care is 1, picked greedily, or None."""
    implied = [item for item in candidates if target & ~item[0] & care == 0 and item[0] & care != care]
    chosen = []
    value = MASK
    while value & care != target & care:
        if len(chosen) == limit:
            return None
        best = min(implied, key=lambda item: ((value & item[0] & care).bit_count(), item[2], item[3]), default=None)
        if best is None or value & best[0] & care == value & care:
            return None
        chosen.append(best)
        value &= best[0]
    return chosen


def either(target, candidates, limit=4, care=MASK):
    """The target as the AND or as the OR of the fewest candidates, as (operator, items), or None."""
    found = {}
    product = decompose(target, candidates, limit, care)
    if product is not None:
        found["&"] = product
    total = decompose(target ^ MASK, [(item[0] ^ MASK,) + item[1:3] + (not item[3],) for item in candidates],
                      limit, care)
    if total is not None:
        found["|"] = [(item[0] ^ MASK,) + item[1:3] + (not item[3],) for item in total]
    if not found:
        return None
    operator = min(found, key=lambda item: len(found[item]))
    return operator, found[operator]


def local_form(new, base, keys, new_registers, changed, kept, simulator, values, by_value, places, work, command,
               alternatives_kept=8):
    """Cut points and differences of the patch in base nets, each proved.

    The cones of new registers stop at base nets proved equal to their nets. The next state of a
    changed register is its present D with a difference, and where that difference is the AND or
    OR of a few base nets or new registers, those are read instead of its cone.
    """
    def distance(net, place):
        here = places.get(base.driver[net][1])
        if here is None or place is None:
            return 0
        return abs(here[0] - place[0]) + abs(here[1] - place[1])

    def key_of(net):
        return ("net",) + tuple(base.driver[net][1:])

    # Nets of the new registers' cones with base nets of the same value or its complement
    order = []
    seen = set()
    stack = []
    for name in new_registers:
        _, instance, function = new.compare[("next", name)]
        pins = new.netlist.pin_bits(instance)
        state = new.netlist.cells[new.netlist.instances[instance][0]]["ff"]["state"]
        stack += [new.find(pins[pin]) for pin in expression_pins(function) if pin not in state]
    while stack:
        net = stack.pop()
        if net in seen or new.source(net) is not None:
            continue
        seen.add(net)
        order.append(net)
        _, instance, pin = new.driver[net]
        pins = new.netlist.pin_bits(instance)
        stack += [new.find(pins[other]) for other in expression_pins(new.netlist.cells[new.netlist.instances[instance][0]]["functions"][pin])]
    new_values = simulator.nets(new, order)
    centre = None
    cone_places = [places[name] for name in changed if name in places]
    if cone_places:
        centre = (sum(x for x, _ in cone_places) / len(cone_places), sum(y for _, y in cone_places) / len(cone_places))

    checks = []
    for net in order:
        value = new_values[net]
        if value in (0, MASK):
            continue
        for inverted, match in ((False, value), (True, value ^ MASK)):
            for other in sorted(set(by_value.get(match, [])), key=lambda item: distance(item, centre))[:alternatives_kept]:
                checks.append(("cut", net, other, inverted))

    # Differences of the changed registers as AND or OR of base nets and new registers
    def item_nets(item, place):
        value, (kind, what), _, inverted = item
        if kind == "register":
            return ((("register", what),), inverted)
        nets = sorted(set(by_value[what]), key=lambda net: distance(net, place))[:alternatives_kept]
        return (tuple(nets), inverted)

    candidates = []
    for value, nets in by_value.items():
        if value in (0, MASK):
            continue
        for inverted in (False, True):
            candidates.append((value ^ (MASK if inverted else 0), ("base", value), 0, inverted))
    for name in new_registers:
        value = simulator.variable(("register", name))
        for inverted in (False, True):
            candidates.append((value ^ (MASK if inverted else 0), ("register", name), -1, inverted))
    differences = {}
    for name in changed:
        if name not in base.registers:
            continue
        new_next = next_value(new, name, simulator)
        if name in kept:
            base_next = next_value(base, name, simulator)
        else:
            base_next = values[base.find(base.netlist.pin_bits(name)["D"])]
        found = either(new_next ^ base_next, candidates) if new_next ^ base_next else None
        if found is None or not found[1]:
            print("difference of %s: no AND or OR of at most four base nets" % name)
            continue
        operator, chosen = found
        items = [item_nets(item, places.get(name)) for item in chosen]
        checks.append(("difference", name, operator, items))
        # Where the present D is never 1 while the difference is, the two can be ORed.
        if base_next & (new_next ^ base_next) == 0:
            checks.append(("disjoint", name, operator, items))

    # New registers as a multiplexer on their own output: an enable from a base net, and data
    # that is the AND or OR of base nets wherever the enable is on
    near = None
    if changed and changed[0] in places:
        near = places[changed[0]]
    for name in new_registers:
        new_next = next_value(new, name, simulator)
        state = simulator.variable(("register", name))
        change = new_next ^ state
        enables = [item for item in candidates if change & ~item[0] & MASK == 0 and item[0] != MASK
                   and item[1][0] == "base"]
        if not enables:
            print("new register %s: no base net holds its enable" % name)
            continue
        enable = min(enables, key=lambda item: (item[0].bit_count(), item[3]))
        found = either(new_next, [item for item in candidates if item[1] != ("register", name)], care=enable[0])
        if found is None or not found[1]:
            print("new register %s: no AND or OR of base nets gives its data" % name)
            continue
        operator, chosen = found
        checks.append(("enable", name, item_nets(enable, near), operator, [item_nets(item, near) for item in chosen]))

    # Proofs
    # Each further net of a term's value is a tap only once it is proved equal to the first.
    ordered = []
    for check in checks:
        ordered.append(check)
        items = check[3] if check[0] == "difference" else [check[2]] + check[4] if check[0] == "enable" else []
        for nets, inverted in items:
            if nets[0][0] != "register":
                ordered += [("tap", nets[0], other) for other in nets[1:]]
    writer = Writer()

    def base_net(net):
        return writer.add_model(base, [("b", net)], "b", {("b", net): ("net", net)})[("b", net)]

    def term(nets, inverted):
        return ("~" if inverted else "") + (writer.input_for(nets[0]) if nets[0][0] == "register" else base_net(nets[0]))

    golden = []
    candidate = []
    for check in ordered:
        if check[0] == "cut":
            _, net, other, inverted = check
            golden.append(writer.add_model(new, [("n", net)], "a", {("n", net): ("net", net)})[("n", net)])
            candidate.append(("~" if inverted else "") + base_net(other))
        elif check[0] == "tap":
            golden.append(base_net(check[1]))
            candidate.append(base_net(check[2]))
        elif check[0] == "enable":
            _, name, enable, operator, items = check
            golden.append(writer.add_model(new, [("next", name)], "a")[("next", name)])
            terms = [term(nets, inverted) for nets, inverted in items]
            select = term(*enable)
            candidate.append("(%s & (%s)) | (~%s & %s)" % (select, (" %s " % operator).join(terms), select,
                                                           writer.input_for(("register", name))))
        else:
            _, name, operator, items = check
            new_next = writer.add_model(new, [("next", name)], "a")[("next", name)]
            entry = base.compare[("next", name)] if name in kept else ("net", base.netlist.pin_bits(name)["D"])
            base_next = writer.add_model(base, [("d", name)], "b", {("d", name): entry})[("d", name)]
            terms = "(%s)" % (" %s " % operator).join(term(nets, inverted) for nets, inverted in items)
            if check[0] == "difference":
                golden.append("%s ^ %s" % (new_next, base_next))
                candidate.append(terms)
            else:
                golden.append("%s & %s" % (base_next, terms))
                candidate.append("1'b0")
    differ = prove(writer, golden, candidate, work, "local", command)
    proved = [check for position, check in enumerate(ordered) if position not in differ]
    refused = len(ordered) - len(proved)
    for position in sorted(differ):
        print("local form: refused %s" % (ordered[position][:3],))

    cuts = {}
    taps = {}
    for check in proved:
        if check[0] == "cut":
            _, net, other, inverted = check
            if net not in cuts:
                cuts[net] = (key_of(other), inverted)
                taps[key_of(other)] = [base.driver[other][1:]]
            elif cuts[net][1] == inverted:
                taps[cuts[net][0]].append(base.driver[other][1:])
    tapped = {(check[1], check[2]) for check in proved if check[0] == "tap"}
    def entry_of(nets, inverted):
        if nets[0][0] == "register":
            return (nets[0], inverted)
        key = key_of(nets[0])
        taps[key] = [base.driver[nets[0]][1:]] + [base.driver[other][1:] for other in nets[1:]
                                                   if (nets[0], other) in tapped]
        return (key, inverted)

    def label(entry):
        key, inverted = entry
        return ("~" if inverted else "") + (key[1] if key[0] == "register" else "%s/%s" % key[1:])

    terms = {}
    disjoint = {check[1] for check in proved if check[0] == "disjoint"}
    for check in proved:
        if check[0] == "difference":
            _, name, operator, items = check
            terms[name] = (operator, [entry_of(*item) for item in items], "|" if name in disjoint else "^")
            print("difference of %s: %s of %s, %s the present D" % (
                name, operator, ", ".join(map(label, terms[name][1])), "ORed with" if name in disjoint else "XORed with"))
        elif check[0] == "enable":
            _, name, enable, operator, items = check
            terms[name] = (operator, [entry_of(*item) for item in items], entry_of(*enable))
            print("new register %s: enable %s, data %s of %s" % (name, label(terms[name][2]), operator,
                                                                  ", ".join(map(label, terms[name][1]))))
    print("local form: %d cut points, %d differences in base nets, %d checks proved, %d refused"
          % (len(cuts), len(terms), len(proved), refused))
    return cuts, terms, taps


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
                match = re.match(r"\s*-\s+(spare_\d+_\S+)\s+(\S+)", line)
                if match:
                    types.add(match.group(2))
    if not types:
        print("spare cells: none in %s, the planned types are taken" % (def_path or "a base without DEF"))
        return [CELL_PREFIX + name for name in DEFAULT_SPARES]
    return sorted(types)


def cluster_inventory(def_path):
    """Most spares of each type that one cluster holds."""
    counts = collections.Counter()
    for line in open(def_path):
        match = re.match(r"\s*-\s+spare_(\d+)_\S+\s+(\S+)", line)
        if match:
            counts[(match.group(1), match.group(2))] += 1
    inventory = {}
    for (cluster, kind), count in counts.items():
        inventory[kind] = max(inventory.get(kind, 0), count)
    return inventory


def cone_module(new, base, keys, path, reuse, kept, cuts=None, terms=None):
    """The new netlist's logic behind keys as a module of assigns, cut points as named inputs.

    With reuse, a register of the base takes its present D net as an input, and the patch adds
    only the difference of the two functions to it, which synthesis can then simplify. Where the
    register keeps its enable, the difference is that of the next states. A register with terms
    takes that difference as the AND or OR of base nets that compute it, and new registers read
    the cut points.
    """
    writer = Writer()
    terms = terms or {}
    results = writer.add_model(new, [key for key in keys if key[1] not in terms], "n", cuts=cuts)

    def join(operator, items):
        return "(%s)" % (" %s " % operator).join(("~" if inverted else "") + writer.input_for(item)
                                                  for item, inverted in items)

    reused = [key for key in keys if reuse and key[1] in base.registers and key[1] not in terms]
    entries = {("d", key[1]): base.compare[("next", key[1])] if key[1] in kept
               else ("net", base.netlist.pin_bits(key[1])["D"]) for key in reused}
    present = writer.add_model(base, list(entries), "b", entries)
    for index, key in enumerate(keys):
        if key[1] in terms and isinstance(terms[key[1]][2], tuple):
            operator, items, (enable, inverted) = terms[key[1]]
            select = ("~" if inverted else "") + writer.input_for(enable)
            expression = "(%s & %s) | (~%s & %s)" % (select, join(operator, items), select,
                                                     writer.input_for(("register", key[1])))
        elif key[1] in terms:
            operator, items, combine = terms[key[1]]
            expression = "%s %s %s" % (writer.input_for(("present", key[1], "D")), combine, join(operator, items))
        else:
            expression = results[key]
            if key in reused:
                expression = "%s ^ %s ^ %s" % (writer.input_for(("present", key[1], "D")), expression,
                                               present[("d", key[1])])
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


def base_source(point, base, new_registers, copies=None, taps=None):
    """Where a cut point of the new netlist is found in the base layout.

    A register's output lists the base's buffered copies of it too, and a base net the others
    proved equal to it, so that the layout can tap the nearest.
    """
    kind = point[0]
    if kind == "net":
        found = (taps or {}).get(point, [tuple(point[1:])])
        return {"instance": point[1], "pin": point[2],
                "alternatives": [{"instance": instance, "pin": pin} for instance, pin in found]}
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
        taps = [(point[1], state[0])] + list((copies or {}).get(point[1], []))
        return {"instance": point[1], "pin": state[0],
                "alternatives": [{"instance": instance, "pin": pin} for instance, pin in taps]}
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


def scan_pins(kind):
    """Scan pins of a spare flop type, held at 0 in these netlists as scan_en holds them in function.
    In the layout the flop keeps its place in the scan chain."""
    return [("SCD", "1'b0"), ("SCE", "1'b0")] if re.search(r"__s\w*df", kind) else []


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
        instances.append((register["type"], register["name"], pins + scan_pins(register["type"])))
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
        for pin, value in scan_pins(register["type"]):
            pins[pin] = [value]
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
    parser.add_argument("--cluster-gates", type=int, required=True, help="most gates of a change in one cluster")
    parser.add_argument("--changed-command", required=True,
                        help="lists WORK GOLDEN CANDIDATE LIST: writes the points where the netlists differ to LIST")
    parser.add_argument("--prove-command", required=True,
                        help="proves WORK GOLDEN CANDIDATE TOP LIST: writes the outputs that differ to LIST")
    parser.add_argument("--spare-def", help="base DEF whose spare_* components give the cell types")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that the change leaves as they are")
    parser.add_argument("--slew", type=float, required=True, help="slew target of the wiring estimate, ns")
    parser.add_argument("--input-slew", type=float, required=True)
    parser.add_argument("--wire-cap", type=float, required=True, help="fF per um")
    parser.add_argument("--load-cap", type=float, required=True, help="fF of a net's loads")
    parser.add_argument("--pin-cap", type=float, required=True, help="fF of one load pin")
    parser.add_argument("--slew-growth", type=float, required=True,
                        help="ns that a tap may add to a base net that the estimate puts over the target")
    parser.add_argument("--tap-reach", type=float, required=True,
                        help="um of wire that a tapped base net must be able to take, to a spare buffer")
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
    # The equivalence checker lists the registers whose next state differs or that only the new
    # netlist has, with the base's revision ties already flipped.
    compared = os.path.join(args.out, "base_compared.v")
    base_netlist.write(compared, ["eco_tie_open"] if ties else [])
    listing = os.path.join(args.out, "points.txt")
    run(args.changed_command.split() + [os.path.join(args.out, "points"), args.new, compared, listing],
        os.path.join(args.out, "points.log"))
    points = [line.split(None, 1) for line in open(listing) if line.strip()]
    new_registers = sorted(name.strip() for kind, name in points if kind == "new")
    changed = sorted(name.strip() for kind, name in points if kind == "changed")
    other = [(kind, name.strip()) for kind, name in points if kind not in ("new", "changed")]
    for name in new_registers + changed:
        if name not in new_netlist.instances:
            raise SystemExit("point %s is no instance of the new netlist" % name)
    with open(os.path.join(args.out, "changed_registers.txt"), "w") as out:
        for name in new_registers:
            out.write("%s new\n" % name)
        for name in changed:
            out.write("%s changed\n" % name)
    print("compared: %d registers new, %d with a changed next state, %d other points"
          % (len(new_registers), len(changed), len(other)))
    for name in new_registers:
        print("register %s: new" % name)
    for name in changed:
        print("register %s: next state changed" % name)
    for kind, name in other:
        print("point %s: %s, not a register's next state" % (name, kind))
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
    kept = enable_kept(new, base, changed, args.out, args.prove_command)

    random.seed(1)
    places = component_places(args.spare_def)
    simulator = Simulator({})
    wire = {"slew": args.slew, "input_slew": args.input_slew, "wire_cap": args.wire_cap, "pin_cap": args.pin_cap,
            "slew_growth": args.slew_growth, "tap_reach": args.tap_reach}
    untappable = untappable_pins(args.spare_def, args.frozen, args.liberty[0], wire)
    values, by_value = base_values(base, simulator, untappable["frozen"] | untappable["weak"])
    print("frozen: %d base pins on nets with wires on %s, never tapped" % (len(untappable["frozen"]),
                                                                          " ".join(args.frozen)))
    print("weak: %d base pins on nets that a further %.0f um of wire takes over the slew target, never tapped"
          % (len(untappable["weak"]), args.tap_reach))
    cuts, terms, taps_local = local_form(new, base, keys, new_registers, changed, kept, simulator, values, by_value,
                                         places, args.out, args.prove_command)
    # Each form is mapped onto the spare types, and again without any type that it needs more of
    # than one cluster holds, so that a small patch can stay in one cluster. The form that needs
    # the fewest clusters, then the fewest gates, is kept.
    inventory = cluster_inventory(args.spare_def)
    forms = {}
    for form in ("cone", "difference", "local"):
        cone_path = os.path.join(args.out, form + ".v")
        if form == "local":
            inputs = cone_module(new, base, keys, cone_path, True, kept, cuts, terms)
        else:
            inputs = cone_module(new, base, keys, cone_path, form == "difference", kept)
        allowed = list(logic_types)
        for attempt in range(4):
            name = "%s_%d" % (form, attempt)
            mapped_path = os.path.join(args.out, name + "_mapped.v")
            run(args.map_command.split() + [mapped_path, cone_path, args.liberty[0]] + allowed + tie_types,
                os.path.join(args.out, name + "_map.log"))
            gates, outputs = mapped_gates(mapped_path, cells)
            counts = collections.Counter(gate[0] for gate in gates if gate[0] not in tie_types)
            counts.update(flop_types[0] for _ in new_registers)
            clusters = max(-(-count // inventory.get(kind, 1)) for kind, count in counts.items())
            clusters = max(clusters, -(-sum(counts.values()) // args.cluster_gates))
            size = sum(counts.values()) - len(new_registers)
            print("mapped %s: %d gates, %d clusters at least" % (name, size, clusters))
            forms[name] = ((clusters, size), inputs, gates, outputs)
            # The mapper needs an inverter and a two-input NAND and NOR, so those stay.
            over = [kind for kind, count in counts.items() if count > inventory.get(kind, 0) and kind in allowed
                    and not re.search(r"__(inv|nand2|nor2)_\d+$", kind)]
            if not over:
                break
            allowed = [kind for kind in allowed if kind not in over]
    form = min(forms, key=lambda name: forms[name][0])
    _, inputs, gates, outputs = forms[form]
    print("patch from %s" % form)

    # Taps
    # A gate whose output some base net already computes, proved, gives way to a tap of that net,
    # so that the patch holds only the new function. Registers that the patch reads are offered
    # with the base's buffered copies of their outputs, and the layout taps the nearest.
    read_registers = sorted({key[1] for key in inputs.values() if key[0] == "register" and key[1] not in new_registers})
    anchor_places = [places[name] for name in changed + read_registers if name in places]
    anchor = None
    if anchor_places:
        anchor = (sum(x for x, _ in anchor_places) / len(anchor_places),
                  sum(y for _, y in anchor_places) / len(anchor_places))
    taps = sweep_mapped(gates, outputs, inputs, cells, base, simulator, values, by_value, places, anchor,
                        args.out, args.prove_command)
    gates_by_output = {}
    for kind, name, pins in gates:
        for pin, net in pins.items():
            if cells[kind]["pins"].get(pin) == "output":
                gates_by_output[net] = (kind, name, pins)
    needed = set()
    stack = list(outputs.values())
    while stack:
        net = stack.pop()
        if net in taps or net not in gates_by_output or gates_by_output[net][1] in needed:
            continue
        kind, name, pins = gates_by_output[net]
        needed.add(name)
        stack += [other for pin, other in pins.items() if cells[kind]["pins"].get(pin) != "output"]
    tapped = sorted({net for net in taps if net in outputs.values() or any(
        net in pins.values() for kind, name, pins in gates if name in needed)})
    print("taps: %d gates of %d kept, %d base nets tapped" % (
        len([gate for gate in gates if gate[1] in needed and gate[0] not in tie_types]),
        len([gate for gate in gates if gate[0] not in tie_types]), len(tapped)))
    gates = [gate for gate in gates if gate[1] in needed or gate[0] in tie_types]
    copies = register_copies(base, simulator, values, places, args.out, args.prove_command,
                             read_registers)

    # Step 3
    net_source = {}
    for net in tapped:
        instance, pin = taps[net][0]
        net_source[net] = {"instance": instance, "pin": pin,
                           "alternatives": [{"instance": i, "pin": p} for i, p in taps[net]]}
    for name, key in inputs.items():
        source = base_source(key, base, new_registers, copies, taps_local)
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
            if "DE" in cells[kind]["pins"] and not (form.startswith(("difference", "local")) and name in kept):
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
