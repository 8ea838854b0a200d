#!/usr/bin/env python3
"""DEF edits around a metal-only change: hold every other net, and splice the new routes back."""

import argparse
import re
import sys


def read_widths(lef_path):
    """Default wire width of each routing layer, in um, from the technology LEF."""
    widths = {}
    with open(lef_path) as source:
        text = source.read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        kind = re.search(r"TYPE (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[match.group(1)] = float(width.group(1))
    return widths


def split_sections(lines):
    """Index of the first and last line of each section of a DEF."""
    places = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS", "NONDEFAULTRULES") and words[-1] == ";":
            places[words[0]] = [number, None]
        elif words[0] == "END" and len(words) > 1 and words[1] in places:
            places[words[1]][1] = number
    return places


def entries(lines, first, last):
    """The entries of a section as (name, text), each from its '-' line to its ';'."""
    found = []
    current = None
    for line in lines[first + 1:last]:
        if current is None:
            if not line.strip():
                continue
            words = line.split()
            current = [words[1], [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            found.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise ValueError(f"unterminated DEF entry {current[0]}")
    return found


def read_rules(lines, places, dbu):
    """Wire widths of each non-default rule by layer, in DEF units."""
    rules = {}
    if "NONDEFAULTRULES" not in places:
        return rules
    first, last = places["NONDEFAULTRULES"]
    rule = None
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            rules[rule][match.group(1)] = int(match.group(2))
    return rules


class Converter:
    """Turns the routing of a regular net into special wiring of the same shapes."""

    def __init__(self, widths, rules, dbu):
        self.widths = {layer: int(round(width * dbu)) for layer, width in widths.items()}
        self.rules = rules

    def path(self, layer, width, start, end):
        (x1, y1), (x2, y2) = start, end
        half = width // 2
        if y1 == y2 and x1 != x2:
            low, high = sorted((x1, x2))
            return [f"{layer} {width} ( {low - half} {y1} ) ( {high + half} {y1} )"]
        if x1 == x2 and y1 != y2:
            low, high = sorted((y1, y2))
            return [f"{layer} {width} ( {x1} {low - half} ) ( {x1} {high + half} )"]
        if x1 == x2 and y1 == y2:
            return self.rect(layer, x1 - half, y1 - half, x1 + half, y1 + half)
        raise ValueError(f"diagonal wire on {layer}")

    def rect(self, layer, x1, y1, x2, y2):
        # A rectangle as one or two straight special wires with flush ends
        width, height = x2 - x1, y2 - y1
        if width >= height:
            spans = [(y1, y2)] if height % 2 == 0 else [(y1, y2 - 1), (y1 + 1, y2)]
            return [f"{layer} {high - low} ( {x1} {(low + high) // 2} ) ( {x2} {(low + high) // 2} )"
                    for low, high in spans]
        spans = [(x1, x2)] if width % 2 == 0 else [(x1, x2 - 1), (x1 + 1, x2)]
        return [f"{layer} {high - low} ( {(low + high) // 2} {y1} ) ( {(low + high) // 2} {y2} )"
                for low, high in spans]

    def convert(self, text):
        """Connections and special wiring of one NETS entry."""
        tokens = text.replace(";", " ; ").split()
        name = tokens[1]
        position = 2
        head = []
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            head.append(" ".join(tokens[position:end + 1]))
            position = end + 1
        use = None
        rule = None
        wires = []
        while position < len(tokens) and tokens[position] != ";":
            token = tokens[position]
            if token != "+":
                raise ValueError(f"net {name}: unexpected '{token}'")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "USE":
                use = tokens[position]
                position += 1
            elif keyword == "NONDEFAULTRULE":
                rule = tokens[position]
                position += 1
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                position = self.wiring(name, tokens, position, rule, wires)
            elif keyword in ("SOURCE", "WEIGHT", "PATTERN"):
                position += 1
            else:
                raise ValueError(f"net {name}: keyword {keyword} is not handled")
        return name, head, use, wires

    def wiring(self, name, tokens, position, rule, wires):
        while True:
            layer = tokens[position]
            position += 1
            width = self.rules.get(rule, {}).get(layer, self.widths[layer]) if rule else self.widths[layer]
            if tokens[position] in ("TAPER",):
                width = self.widths[layer]
                position += 1
            elif tokens[position] == "TAPERRULE":
                rule_name = tokens[position + 1]
                width = self.rules.get(rule_name, {}).get(layer, self.widths[layer])
                position += 2
            if tokens[position] == "STYLE":
                raise ValueError(f"net {name}: wire styles are not handled")
            last = None
            while True:
                token = tokens[position]
                if token == "(":
                    end = tokens.index(")", position)
                    values = tokens[position + 1:end]
                    if len(values) != 2:
                        raise ValueError(f"net {name}: point with an extension is not handled")
                    x = int(values[0]) if values[0] != "*" else last[0]
                    y = int(values[1]) if values[1] != "*" else last[1]
                    if last is not None:
                        wires.extend(self.path(layer, width, last, (x, y)))
                    last = (x, y)
                    position = end + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[position + 2:position + 6])
                    wires.extend(self.rect(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    position += 7
                elif token == "MASK":
                    position += 2
                elif token == "VIRTUAL":
                    end = tokens.index(")", position)
                    values = tokens[position + 2:end]
                    last = (int(values[0]) if values[0] != "*" else last[0],
                            int(values[1]) if values[1] != "*" else last[1])
                    position = end + 1
                elif token in ("NEW", ";", "+"):
                    break
                else:
                    # A via at the last point, with an optional orientation
                    wires.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                    position += 1
                    if tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        wires[-1] += f" {tokens[position]}"
                        position += 1
            if tokens[position] != "NEW":
                return position
            position += 1


def hold(args):
    with open(args.def_file) as source:
        lines = source.readlines()
    changed = set(open(args.nets).read().split())
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100])).group(1))
    places = split_sections(lines)
    converter = Converter(read_widths(args.tech_lef), read_rules(lines, places, dbu), dbu)

    net_first, net_last = places["NETS"]
    special_first, special_last = places["SPECIALNETS"]
    kept = []
    held = []
    seen = set()
    for name, text in entries(lines, net_first, net_last):
        seen.add(name)
        if name in changed:
            # A changed net keeps its connections only; the router draws it anew.
            kept.append(re.sub(r"\s*\+ (ROUTED|FIXED|COVER) .*?(?=\s*(\+ USE|\+ NONDEFAULTRULE|;))", "",
                               text, flags=re.S))
            continue
        net, head, use, wires = converter.convert(text)
        entry = f"    - {net} " + " ".join(head)
        if use:
            entry += f" + USE {use}"
        if wires:
            entry += "\n      + ROUTED " + "\n      NEW ".join(wires)
        held.append(entry + " ;\n")
    missing = changed - seen
    if missing:
        print(f"metal_def: changed nets not in the DEF: {' '.join(sorted(missing))}")
        return 1

    specials = entries(lines, special_first, special_last)
    out = lines[:special_first]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    out.extend(text for _, text in specials)
    out.extend(held)
    out.extend(lines[special_last:net_first])
    out.append(f"NETS {len(kept)} ;\n")
    out.extend(kept)
    out.extend(lines[net_last:])
    with open(args.out, "w") as sink:
        sink.writelines(out)
    print(f"metal_def: {len(held)} nets held as special wiring, {len(kept)} left to route")
    return 0


def splice(args):
    changed = set(open(args.nets).read().split())
    with open(args.routed) as source:
        routed_lines = source.readlines()
    places = split_sections(routed_lines)
    routes = {name: text for name, text in entries(routed_lines, *places["NETS"]) if name in changed}
    missing = changed - set(routes)
    if missing:
        print(f"metal_def: no route for {' '.join(sorted(missing))}")
        return 1
    # A spare tie whose loads all went to the patch keeps a net of its own pin alone, with no wire.
    unrouted = [name for name, text in routes.items()
                if "ROUTED" not in text and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text)) > 1]
    if unrouted:
        print(f"metal_def: the router left {' '.join(sorted(unrouted))} without wire")
        return 1

    with open(args.def_file) as source:
        lines = source.readlines()
    places = split_sections(lines)
    first, last = places["NETS"]
    out = lines[:first + 1]
    replaced = 0
    for name, text in entries(lines, first, last):
        if name in routes:
            out.append(routes[name])
            replaced += 1
        else:
            out.append(text)
    out.extend(lines[last:])
    if replaced != len(changed):
        print(f"metal_def: {replaced} of {len(changed)} changed nets found in {args.def_file}")
        return 1
    with open(args.out, "w") as sink:
        sink.writelines(out)
    print(f"metal_def: {replaced} routed nets spliced into {args.out}")
    return 0


def crowded(args):
    """Spares of the patch by a violation that routing left, or driving a net over the antenna ratio."""
    with open(args.drc) as source:
        boxes = [tuple(float(v) for v in match.groups()) for match in
                 re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", source.read())]
    used = set()
    spare_of = {}
    with open(args.used) as source:
        for line in source:
            words = line.split()
            if len(words) > 2:
                used.add(words[2])
                spare_of[f"metal_{words[0]}"] = words[2]
    # A new net over the antenna ratio passes over the spare that drives it.
    found = set()
    if args.antenna:
        with open(args.antenna) as source:
            net = None
            for line in source:
                match = re.match(r"\s*Net: (\S+)", line)
                if match:
                    net = match.group(1)
                elif "VIOLATED" in line and net in spare_of:
                    found.add(spare_of[net])
    with open(args.def_file) as source:
        text = source.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (\S+) \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1)
        if name not in used:
            continue
        x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
        if any(x0 - args.reach < x < x1 + args.reach and y0 - args.reach < y < y1 + args.reach
               for x0, y0, x1, y1 in boxes):
            found.add(name)
    for name in sorted(found):
        print(name)
    return 0 if boxes or found else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold", help="every net but the changed ones becomes special wiring")
    held.add_argument("--def", dest="def_file", required=True)
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--nets", required=True, help="file of the changed nets' names")
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice", help="the changed nets' new routes go into the patched DEF")
    spliced.add_argument("--def", dest="def_file", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--nets", required=True)
    spliced.add_argument("--out", required=True)
    near = commands.add_parser("crowded", help="used spares within reach of a routing violation")
    near.add_argument("--def", dest="def_file", required=True)
    near.add_argument("--drc", required=True)
    near.add_argument("--used", required=True)
    near.add_argument("--antenna", help="antenna report of the changed nets")
    near.add_argument("--reach", type=float, default=4.0, help="um")
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "crowded": crowded}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
