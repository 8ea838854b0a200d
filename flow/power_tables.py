#!/usr/bin/env python3
"""Power of a sign-off run by cell class, by register bank and by clock-tree level."""

import argparse
import collections
import math
import re
import sys

LIBRARY = "sky130_fd_sc_hd__"

# Cells without signal pins are in the power table but never in a Verilog netlist.
PHYSICAL = re.compile(r"(fill|tapvpwrvgnd|decap)")
TREE_NAME = re.compile(r"cal_clk_(trunk|leaf|free)_")

CLASS_RULES = [
    ("Enable flops", re.compile(r"s?edfx")),
    ("Clock gates", re.compile(r"s?dlclkp")),
    ("Other flops", re.compile(r"s?df|dl[xr]")),
    ("Clock buffers and inverters", re.compile(r"clk(buf|inv|dlybuf)")),
    ("Tie and antenna cells", re.compile(r"conb|diode")),
    ("Buffers", re.compile(r"buf|dlygate|dlymetal")),
]
CLASS_ORDER = ["Enable flops", "Clock gates", "Clock buffers and inverters", "Other flops", "Logic",
               "SRAMs", "Buffers", "Tie and antenna cells", "Fill and tap cells"]
REGISTERS = ("Enable flops", "Other flops")

# Cells that carry a clock through: the cell kind, its clock inputs and its output
PASSING = [
    (re.compile(r"(clk)?(buf|inv|dlybuf)|bufbuf|bufinv|dlygate|dlymetal"), "buffer", {"A"}),
    (re.compile(r"s?dlclkp"), "gate", {"CLK"}),
    (re.compile(r"mux2i?_"), "mux", {"A0", "A1"}),
    (re.compile(r"or[234]_"), "or", {"A", "B", "C", "D"}),
]
OUTPUTS = ("X", "Y", "GCLK")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}

TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|([()\[\]{},;.:=#])",
                   re.S)


class Failure(Exception):
    pass


def base_name(cell):
    return cell[len(LIBRARY):] if cell.startswith(LIBRARY) else None


def cell_class(instance, cell):
    name = base_name(cell)
    if name is None:
        return "SRAMs"
    if PHYSICAL.match(name):
        return "Fill and tap cells"
    label = next((label for label, rule in CLASS_RULES if rule.match(name)), "Logic")
    if label in ("Buffers", "Logic") and TREE_NAME.match(instance):
        return "Clock buffers and inverters"
    return label


def read_instances(path):
    """Instance -> (cell, watts) from the sign-off's power table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Failure(f"{path}: empty")
    header = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            raise Failure(f"{path}: no column {column}")
    index = {column: header.index(column) for column in ("instance", "cell", "total_w")}
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            watts = float(fields[index["total_w"]])
            if not math.isfinite(watts):
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
        instance = fields[index["instance"]].replace("\\", "")
        if instance in table:
            raise Failure(f"{path}:{number}: instance {instance} listed twice")
        table[instance] = (fields[index["cell"]], watts)
    return table


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1) is None:
            yield match.group(0)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unparsed text: {text[position:position + 60]!r}")


def read_netlist(path):
    """Instances of a flat netlist: name -> (cell, {pin: [net of each bit]})."""
    words = list(tokens(path))
    where = 0
    buses = {}

    def take(expected=None):
        nonlocal where
        if where >= len(words):
            raise Failure(f"{path}: ends early")
        word = words[where]
        if expected is not None and word != expected:
            raise Failure(f"{path}: expected {expected!r}, found {word!r} near token {where}")
        where += 1
        return word

    def bits():
        word = take()
        if word == "{":
            nets = []
            while True:
                nets += bits()
                if take() == "}":
                    return nets
        if word[0].isdigit():
            return ["<constant>"]
        if where < len(words) and words[where] == "[":
            take()
            high = int(take())
            low = high
            if words[where] == ":":
                take()
                low = int(take())
            take("]")
        elif word in buses:
            high, low = buses[word]
        else:
            return [word]
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)]

    take("module")
    take()
    while take() != ";":
        pass
    instances = {}
    aliases = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            statement = []
            while (token := take()) != ";":
                statement.append(token)
            if statement[:1] == ["["]:
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            names = statement[0::2]
            if statement[1::2] != [","] * (len(names) - 1) or not all(re.match(r"[\\\w]", name) for name in names):
                raise Failure(f"{path}: unparsed declaration: {word} {' '.join(statement[:8])}")
            for name in names:
                if width:
                    buses[name] = width
            continue
        if word == "assign":
            left = bits()
            take("=")
            right = bits()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases.update(zip(left, right))
            continue
        cell, name = word, take().replace("\\", "")
        take("(")
        pins = {}
        while words[where] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = bits() if words[where] != ")" else []
            take(")")
            if words[where] == ",":
                take()
        take(")")
        take(";")
        instances[name] = (cell, pins)

    # A net joined to another by an assign takes that net's name.
    def source(net):
        while net in aliases:
            net = aliases[net]
        return net

    for cell, pins in instances.values():
        for pin, nets in pins.items():
            pins[pin] = [source(net) for net in nets]
    return instances


def check_match(table, netlist):
    for instance, (cell, _) in table.items():
        if instance not in netlist:
            if base_name(cell) is not None and PHYSICAL.match(base_name(cell)):
                continue
            raise Failure(f"instance {instance} ({cell}) of the power table is not in the netlist")
        if netlist[instance][0] != cell:
            raise Failure(f"instance {instance} is {cell} in the power table and {netlist[instance][0]} in the netlist")
    for instance in netlist:
        if instance not in table:
            raise Failure(f"instance {instance} of the netlist is not in the power table")


def passing_kind(cell, pin):
    name = base_name(cell)
    if name is None:
        return None
    for rule, kind, inputs in PASSING:
        if rule.match(name):
            return kind if pin in inputs else None
    return None


class Design:
    def __init__(self, table, netlist):
        self.table = table
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        for instance, (_, pins) in netlist.items():
            for pin, nets in pins.items():
                for net in nets:
                    self.loads[net].append((instance, pin))
        self.classes = {instance: cell_class(instance, cell) for instance, (cell, _) in table.items()}

    def output(self, instance):
        pins = self.netlist[instance][1]
        for pin in OUTPUTS:
            if pins.get(pin):
                return pins[pin][0]
        return None

    def clock_tree(self, clocks):
        """Clock-tree cells: instance -> (clock, level), where level counts the clock cells between
        the root and the cell. The cal_clk mux's OR gate is the root of its own clock."""
        placed = {}
        order = []
        roots = [(clock, clock, None) for clock in clocks]
        while roots:
            clock, net, root_cell = roots.pop(0)
            if net not in self.loads:
                raise Failure(f"clock {clock} drives nothing in the netlist")
            order.append(clock)
            if root_cell:
                placed[root_cell] = (clock, "root")
            frontier = [net]
            level = 0
            while frontier:
                following = []
                for current in frontier:
                    for instance, pin in self.loads[current]:
                        kind = passing_kind(self.netlist[instance][0], pin)
                        if kind is None or instance in placed:
                            continue
                        output = self.output(instance)
                        if kind == "or":
                            placed[instance] = None
                            roots.append((output, output, instance))
                            continue
                        placed[instance] = (clock, level)
                        if output:
                            following.append(output)
                frontier = following
                level += 1
        return placed, order

    def registers_behind(self, gate):
        """Registers that a clock gate drives, through buffers and inverters only."""
        found = []
        frontier = [self.output(gate)]
        seen = set(frontier)
        while frontier:
            following = []
            for net in frontier:
                for instance, pin in self.loads[net]:
                    if self.classes[instance] in REGISTERS and pin in CLOCK_PINS:
                        found.append(instance)
                    elif passing_kind(self.netlist[instance][0], pin) == "buffer":
                        output = self.output(instance)
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return found


def read_banks(path):
    banks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if "=" not in line:
                raise Failure(f"{path}:{number}: expected 'name = patterns'")
            name, patterns = (part.strip() for part in line.split("=", 1))
            rule = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split())
            banks.append((name, re.compile(f"(?:{rule})$")))
    return banks


def bank_of(instance, banks):
    for name, rule in banks:
        if rule.match(instance):
            return name
    return "Other registers"


def class_rows(design, macro_mw):
    cells = collections.Counter()
    watts = collections.Counter()
    for instance, (_, power) in design.table.items():
        cells[design.classes[instance]] += 1
        watts[design.classes[instance]] += power
    rows = [[name, f"{cells[name]:,}", mw(watts[name])] for name in CLASS_ORDER]
    allowance = cells["SRAMs"] * macro_mw * 1e-3
    rows.append(["Sum of instances", f"{sum(cells.values()):,}", mw(sum(watts.values()))])
    rows.append([f"SRAM allowance ({cells['SRAMs']} x {macro_mw:g} mW)", "", mw(allowance)])
    rows.append(["Total", "", mw(sum(watts.values()) + allowance)])
    return rows


def bank_rows(design, banks):
    figures = collections.defaultdict(collections.Counter)
    for instance, (_, power) in design.table.items():
        if design.classes[instance] in REGISTERS:
            row = figures[bank_of(instance, banks)]
            row["registers"] += 1
            row["register_w"] += power
            if design.classes[instance] == "Enable flops":
                row["enable"] += 1
                row["enable_w"] += power
        elif design.classes[instance] == "Clock gates":
            behind = collections.Counter(bank_of(register, banks) for register in design.registers_behind(instance))
            row = figures[behind.most_common(1)[0][0] if behind else "Other registers"]
            row["gates"] += 1
            row["gate_w"] += power
    rows = []
    for name in [name for name, _ in banks] + ["Other registers"]:
        row = figures[name]
        rows.append([name, f"{row['registers']:,}", f"{row['enable']:,}", f"{row['gates']:,}", mw(row["register_w"]),
                     mw(row["enable_w"]), mw(row["gate_w"])])
    return rows


def level_rows(design, clocks):
    placed, order = design.clock_tree(clocks)
    levels = collections.defaultdict(collections.Counter)
    for instance, spot in placed.items():
        levels[spot]["cells"] += 1
        levels[spot]["watts"] += design.table[instance][1]
    rows = []
    for clock in order:
        keys = sorted((key for key in levels if key[0] == clock), key=lambda key: -1 if key[1] == "root" else key[1])
        for key in keys:
            rows.append([clock, key[1], f"{levels[key]['cells']:,}", mw(levels[key]["watts"])])
        rows.append([clock, "all", f"{sum(levels[key]['cells'] for key in keys):,}",
                     mw(sum(levels[key]["watts"] for key in keys))])
    rows.append(["All clocks", "", f"{sum(row['cells'] for row in levels.values()):,}",
                 mw(sum(row["watts"] for row in levels.values()))])
    return rows


def render(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "-" * len(lines[0]))
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def report(design, banks, clocks, macro_mw, earlier, label):
    header = ["Class", "Cells", "mW"]
    rows = class_rows(design, macro_mw)
    if earlier:
        header += [f"Cells {label}", f"mW {label}"]
        rows = [row + before[1:] for row, before in zip(rows, class_rows(earlier, macro_mw))]
    text = ["Power by cell class", "", render(header, rows), ""]

    header = ["Bank", "Registers", "Enable flops", "Gates", "Registers mW", "Enable flops mW", "Gates mW"]
    rows = bank_rows(design, banks)
    if earlier:
        header += [f"Registers mW {label}", f"Gates mW {label}"]
        rows = [row + [before[4], before[6]] for row, before in zip(rows, bank_rows(earlier, banks))]
    text += ["Power by register bank", "", render(header, rows), ""]

    text += ["Clock-tree power by level (level 0 is driven by the root)", "",
             render(["Clock", "Level", "Cells", "mW"], level_rows(design, clocks)), ""]
    return "\n".join(text)


def load(instances, netlist):
    table = read_instances(instances)
    design = Design(table, read_netlist(netlist))
    check_match(table, design.netlist)
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of that run")
    parser.add_argument("--banks", required=True, help="register banks, one 'name = patterns' a line")
    parser.add_argument("--clock", action="append", required=True, help="clock port, in order of precedence")
    parser.add_argument("--macro-mw", type=float, required=True, help="power allowance of each SRAM macro")
    parser.add_argument("--baseline", help="power/instances.tsv of an earlier run")
    parser.add_argument("--baseline-netlist", help="final netlist of that run")
    parser.add_argument("--baseline-label", default="before")
    parser.add_argument("--out", help="table file, besides standard output")
    args = parser.parse_args()
    if bool(args.baseline) != bool(args.baseline_netlist):
        parser.error("--baseline and --baseline-netlist go together")
    try:
        banks = read_banks(args.banks)
        design = load(args.instances, args.netlist)
        earlier = load(args.baseline, args.baseline_netlist) if args.baseline else None
        text = report(design, banks, args.clock, args.macro_mw, earlier, args.baseline_label)
    except (Failure, OSError, ValueError) as error:
        print(f"power_tables: FAIL: {error}")
        return 1
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
