#!/usr/bin/env python3
"""The logic patch of a metal-only change placed on spare cells, as Tcl lists for the layout script."""

import argparse
import collections
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"


def read_def(path, wanted_nets):
    """Component places (um) and masters, the pins of the nets that a wanted pin is on, the layers
    of those nets' wires, and the layers of the wires on each spare flop's output."""
    places = {}
    masters = {}
    nets = {}
    layers = collections.defaultdict(set)
    spare_outputs = {}
    current = None
    section = None
    dbu = 1000
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net_pins, net_layers, header = [], set(), False

    def finish(pins, found):
        for inst, pin in pins:
            if pin == "Q" and inst.startswith("spare_"):
                spare_outputs[inst] = found
        if any(pin in wanted_nets for pin in pins):
            for pin in pins:
                if pin in wanted_nets:
                    nets[pin] = pins
            layers[tuple(pins)] |= found

    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                masters[name] = match.group(2)
                places[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        elif section == "nets":
            # A net's pins can run over several lines, up to its first '+'.
            if line.lstrip().startswith("- "):
                finish(net_pins, net_layers)
                net_pins, net_layers, header = [], set(), True
                line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
            if header:
                head = line.split("+")[0]
                net_pins += [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(head)]
                header = "+" not in line and ";" not in line
            net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    finish(net_pins, net_layers)
    return places, masters, nets, layers, spare_outputs


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def span(points):
    """Half the perimeter of the points' bounding box, a wire's length before routing."""
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Spare types that can stand in for a gate of the patch, with the added inputs held at a constant.
# A stand-in costs a little wire, so that it is taken only where the gate's own type is used up or
# shut in nearby.
STAND_INS = {
    "a21oi_2": [("a22oi_2", {"B2": 1})],
    "nand2_2": [("nand3_2", {"C": 1})],
    "nor2_2": [("nor3_2", {"C": 0})],
    "inv_2": [("nand2_2", {"B": 1}), ("nor2_2", {"B": 0})],
}
STAND_IN_COST = 20.0


class Placement:
    """Spare assignment of the patch, with the wire of each of its nets."""

    def __init__(self, patch, places, masters, nets, reach, tap_excess, blocked, cluster_limit, penalty):
        self.places = places
        self.reach = reach
        self.tap_excess = tap_excess
        self.penalty = penalty
        self.cluster_limit = cluster_limit
        self.items = []
        for gate in patch["gates"]:
            self.items.append({"name": gate["name"], "type": gate["type"][len(PREFIX):], "output": gate["output"],
                               "inputs": gate["inputs"]})
        for register in patch["new_registers"]:
            self.items.append({"name": register["name"], "type": register["type"][len(PREFIX):], "output": "Q",
                               "inputs": {"D": register["d"]}})
        self.sinks = patch["sinks"]
        self.spares = collections.defaultdict(list)
        for name, master in masters.items():
            match = re.match(r"spare_(p?\d+)_(.+)_\d+$", name)
            if match and name not in blocked:
                self.spares[master[len(PREFIX):]].append(name)
        for kind in self.spares:
            self.spares[kind].sort()
        # Every base pin a source may be taken from, with the pins of its net
        self.taps = {}
        for item in self.items:
            item["types"] = [item["type"]] + [kind for kind, _ in STAND_INS.get(item["type"], [])]
            for source in item["inputs"].values():
                self.add_taps(source, nets)
        for sink in self.sinks:
            self.add_taps(sink["source"], nets)
        self.assigned = {}
        self.tap_cache = {}

    def add_taps(self, source, nets):
        if "instance" not in source and "present_net" not in source:
            return
        if "present_net" in source:
            pins = [(source["present_net"]["instance"], source["present_net"]["pin"])]
            key = ("present", pins[0])
        else:
            pins = [(item["instance"], item["pin"]) for item in source.get("alternatives", [])] or \
                [(source["instance"], source["pin"])]
            key = ("tap", pins[0])
        options = []
        for pin in pins:
            net = nets.get(pin)
            if net is None:
                continue
            # The present D net loses its register pin to the patch, so that pin is no tap.
            points = [self.places[instance] for instance, other in net
                      if instance in self.places and not (key[0] == "present" and (instance, other) == pins[0])]
            options.append((pin, points, net))
        if not options:
            raise SystemExit("metal_patch: no net of %s/%s can be tapped: none in the base DEF, or each has "
                             "wires on a frozen layer" % pins[0])
        self.taps[key] = options

    @staticmethod
    def tap_key(source):
        if "present_net" in source:
            return ("present", (source["present_net"]["instance"], source["present_net"]["pin"]))
        if "instance" in source:
            pins = [(item["instance"], item["pin"]) for item in source.get("alternatives", [])] or \
                [(source["instance"], source["pin"])]
            return ("tap", pins[0])
        return None

    def place(self, name):
        return self.places[self.assigned[name]]

    def spare_type(self, name):
        return self.masters[self.assigned[name]][len(PREFIX):]

    def candidates(self, item):
        return [spare for kind in item["types"] for spare in self.spares[kind]]

    def cluster(self, spare):
        return spare.split("_")[1]

    def nets(self):
        """Each net of the patch: its driver, its driver's place and the places of its loads."""
        loads = collections.defaultdict(list)
        for item in self.items:
            for pin, source in item["inputs"].items():
                loads[self.source_key(source)].append(self.place(item["name"]))
        for sink in self.sinks:
            loads[self.source_key(sink["source"])].append(self.places[sink["instance"]])
        result = []
        for key, points in loads.items():
            if key is None:
                continue
            if key[0] == "item":
                item = self.by_name[key[1]]
                result.append((key, self.spare_type(key[1]), [self.place(key[1])] + points, None))
            else:
                cached = self.tap_cache.get((key, tuple(points)))
                if cached is not None:
                    result.append(cached)
                    continue
                # A base net is tapped at the pin of its nearest copy that is nearest the new loads.
                best = None
                # The new branch joins the net at its pin nearest the loads and spans them.
                for pin, net_points, net in self.taps[key]:
                    added = 0.0
                    if net_points:
                        joint = min(net_points, key=lambda point: sum(distance(point, load) for load in points))
                        added = span(points + [joint])
                    if best is None or added < best[0]:
                        best = (added, pin, net_points)
                added, pin, net_points = best
                driver = self.driver_of(key, pin)
                excess = self.tap_excess(self.master_type(driver), span(net_points), len(net_points), added, len(points))
                entry = (key, self.master_type(driver), points, (pin, added, span(net_points), excess, driver,
                                                                 len(net_points)))
                self.tap_cache[(key, tuple(points))] = entry
                result.append(entry)
        return result

    def driver_of(self, key, pin):
        """The instance that drives a tapped net: the pin's own for a tap, the net's for a present D."""
        if key[0] != "present":
            return pin[0]
        for options in self.taps[key]:
            for instance, other in options[2]:
                if other in self.outputs.get(self.master_type(instance), ()):
                    return instance
        raise SystemExit("metal_patch: no driver on the net of %s/%s" % pin)

    def master_type(self, instance):
        return self.masters.get(instance, "")[len(PREFIX):]

    def source_key(self, source):
        if "gate" in source:
            return ("item", source["gate"])
        if "new_register" in source:
            return ("item", source["new_register"])
        return self.tap_key(source)

    def cost(self):
        total = sum(STAND_IN_COST for item in self.items if self.spare_type(item["name"]) != item["type"])
        for key, kind, points, tap in self.nets():
            if tap is None:
                length = span(points)
                total += length + self.penalty * max(0.0, length - self.reach.get(kind, 0.0))
            else:
                pin, added, existing, excess, driver, pin_count = tap
                total += added + self.penalty * 1000.0 * excess
        return total

    def legal(self):
        counts = collections.Counter(self.cluster(spare) for spare in self.assigned.values())
        return all(count <= self.cluster_limit for count in counts.values())

    def run(self, masters, outputs):
        self.masters = masters
        self.outputs = outputs
        self.by_name = {item["name"]: item for item in self.items}
        fixed = [self.places[sink["instance"]] for sink in self.sinks]
        for options in self.taps.values():
            fixed += [points[0] for _, points, _ in options[:1] if points]
        centre = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed))

        # Starts: each item at the free spare of its type nearest a start point, which is the
        # patch's fixed pins' centre and then each cluster's own place. A patch whose loads lie in
        # two regions gets stuck between them from one start, so every start is searched.
        clusters = collections.defaultdict(list)
        for kind, names in self.spares.items():
            for spare in names:
                clusters[self.cluster(spare)].append(self.places[spare])
        places = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                  for name, points in clusters.items() if not name.startswith("p")}
        nearest = {min(places, key=lambda name: distance(places[name], point)) for point in fixed + [centre]}
        starts = [centre] + [places[name] for name in sorted(nearest)]
        best = None
        for start in starts:
            self.assigned = {}
            if not self.start(start):
                continue
            cost = self.search()
            if best is None or cost < best[0] - 1e-6:
                best = (cost, dict(self.assigned))
        if best is None:
            raise SystemExit("metal_patch: no start gives every item a free spare")
        self.assigned = best[1]
        return best[0]

    def start(self, point):
        for item in sorted(self.items, key=lambda item: len(self.spares[item["type"]])):
            counts = collections.Counter(self.cluster(spare) for spare in self.assigned.values())
            free = [spare for spare in self.candidates(item) if spare not in self.assigned.values()
                    and counts[self.cluster(spare)] < self.cluster_limit]
            own = [spare for spare in free if self.masters[spare] == PREFIX + item["type"]]
            if not free:
                return False
            self.assigned[item["name"]] = min(own or free, key=lambda spare: distance(self.places[spare], point))
        return True

    def search(self):
        """Moves to a free spare and swaps of two items, while the cost falls."""
        best = self.cost()
        improved = True
        while improved:
            improved = False
            for item in self.items:
                name = item["name"]
                current = self.assigned[name]
                used = {spare: other for other, spare in self.assigned.items()}
                for spare in self.candidates(item):
                    if spare == current:
                        continue
                    other = used.get(spare)
                    if other is not None and self.masters[current] not in \
                            [PREFIX + kind for kind in self.by_name[other]["types"]]:
                        continue
                    self.assigned[name] = spare
                    if other is not None:
                        self.assigned[other] = current
                    cost = self.cost() if self.legal() else None
                    if cost is not None and cost < best - 1e-6:
                        best = cost
                        current = spare
                        used = {s: o for o, s in self.assigned.items()}
                        improved = True
                    else:
                        self.assigned[name] = current
                        if other is not None:
                            self.assigned[other] = spare
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch.json of the logic patch")
    parser.add_argument("--def", dest="def_file", required=True, help="base layout's DEF")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--blocked", help="spares passed over, one a line")
    parser.add_argument("--cluster-limit", type=int, required=True)
    parser.add_argument("--slew", type=float, required=True, help="slew target at the loads, ns")
    parser.add_argument("--input-slew", type=float, required=True)
    parser.add_argument("--wire-cap", type=float, required=True, help="fF per um")
    parser.add_argument("--load-cap", type=float, required=True, help="fF of the loads of a net")
    parser.add_argument("--pin-cap", type=float, required=True, help="fF of one load pin")
    parser.add_argument("--slew-growth", type=float, required=True,
                        help="ns that a tap may add to a base net that the estimate puts over the target")
    parser.add_argument("--frozen", nargs="*", default=[], help="layers that the change leaves as they are")
    parser.add_argument("--detour", type=float, required=True,
                        help="routed length of a long net over its half perimeter, for the reach of a buffer")
    parser.add_argument("--buffer-taps", help="drivers' pins of base nets whose taps get a buffer, one a line")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--report", required=True, help="spares used and the wire of each net")
    args = parser.parse_args()
    patch = json.load(open(args.patch))
    blocked = set(open(args.blocked).read().split()) if args.blocked and os.path.exists(args.blocked) else set()
    buffer_taps = set()
    if args.buffer_taps and os.path.exists(args.buffer_taps):
        buffer_taps = {pin.replace("\\", "").rsplit("/", 1)[0] for pin in open(args.buffer_taps).read().split()}

    wanted = set()

    def want(source):
        for item in source.get("alternatives", []):
            wanted.add((item["instance"], item["pin"]))
        if "instance" in source:
            wanted.add((source["instance"], source["pin"]))
        if "present_net" in source:
            wanted.add((source["present_net"]["instance"], source["present_net"]["pin"]))

    for gate in patch["gates"]:
        for source in gate["inputs"].values():
            want(source)
    for register in patch["new_registers"]:
        want(register["d"])
    for sink in patch["sinks"]:
        want(sink["source"])
    places, masters, nets, layers, spare_outputs = read_def(args.def_file, wanted)

    # A tapped base net is routed anew with the change, so one with wires on the layers that the
    # change must leave as they are is never tapped. The same holds for the scan chain net on a
    # spare flop's output, which a new register on that flop keeps.
    frozen = set(args.frozen)
    for pin, pins in list(nets.items()):
        if layers.get(tuple(pins), set()) & frozen:
            del nets[pin]
    held = sorted(name for name, found in spare_outputs.items() if found & frozen)
    blocked.update(held)
    if held:
        print("metal_patch: spare flops whose chain net has wires on %s are passed over: %s"
              % (" ".join(sorted(frozen)), " ".join(held)))

    # Reach of every driver type, spares and the base's own drivers of tapped nets
    library = open(args.liberty).read()
    types = {master[len(PREFIX):] for master in masters.values() if master.startswith(PREFIX)}
    reach = {}
    for kind in sorted(types):
        if "fill" in kind or "tap" in kind or "decap" in kind or "conb" in kind or "diode" in kind:
            continue
        try:
            text = spare_reach.cell_text(library, PREFIX + kind)
            found = spare_reach.tables(text, "rise_transition") + spare_reach.tables(text, "fall_transition")
        except (SystemExit, AttributeError):
            continue
        if not found:
            continue
        load = min(spare_reach.load_for_slew(table, args.input_slew, args.slew) for table in found) * 1000.0
        limits = [float(value) * 1000.0 for value in re.findall(r"max_capacitance\s*:\s*([\d.eE-]+)", text)]
        if limits:
            load = min(load, min(limits))
        reach[kind] = max(0.0, (load - args.load_cap) / args.wire_cap)

    # A tapped base net may gain wire while its estimated slew stays within the target. A net that
    # the estimate already puts over it passed sign-off as it is, so it may only get a little worse.
    outputs = {}
    slew_tables = {}
    for kind in sorted(types):
        try:
            text = spare_reach.cell_text(library, PREFIX + kind)
        except SystemExit:
            continue
        outputs[kind] = spare_reach.output_pins(text)
        slew_tables[kind] = spare_reach.tables(text, "rise_transition") + spare_reach.tables(text, "fall_transition")

    def tap_excess(kind, existing, pins, added, loads):
        if not slew_tables.get(kind):
            raise SystemExit("metal_patch: no slew tables for %s" % kind)
        before = (existing * args.wire_cap + pins * args.pin_cap) / 1000.0
        after = before + (added * args.wire_cap + loads * args.pin_cap) / 1000.0
        slew_before = spare_reach.output_slew(slew_tables[kind], args.input_slew, before)
        slew_after = spare_reach.output_slew(slew_tables[kind], args.input_slew, after)
        return max(0.0, slew_after - max(args.slew, slew_before + args.slew_growth))

    placement = Placement(patch, places, masters, nets, reach, tap_excess, blocked, args.cluster_limit, penalty=10.0)
    cost = placement.run(masters, outputs)

    # A net that its driver cannot reach is driven by a spare buffer at the driver's end: a
    # cluster's buf_8 or a point's buf_4, within the driver's own reach, that then reaches every
    # load.
    buffers = []
    buffer_types = [kind for kind in placement.spares if kind.startswith("buf_")]
    free_buffers = [spare for kind in buffer_types for spare in placement.spares[kind]
                    if spare not in placement.assigned.values()]
    lines = []
    over = []
    for key, kind, points, tap in placement.nets():
        if tap is None:
            length = span(points)
            driver = key[1]
            place = placement.place(driver)
            loads = points[1:]
            label = "%s (%s on %s)" % (driver, kind, placement.assigned[driver])
        else:
            pin, added, existing, excess, driver, pin_count = tap
            place = places[driver]
            loads = points
            label = "%s/%s (%s, base)" % (pin[0], pin[1], kind)
        limit = reach.get(kind)
        if limit is None:
            raise SystemExit("metal_patch: no reach for the driver type %s of %s" % (kind, label))
        detour = args.detour
        if tap is None:
            needed = length > limit
            # The driver then drives only the wire to the buffer, which stays within its reach.
            within = lambda spare: distance(places[spare], place) * detour <= limit
        else:
            # A tap is judged by the wire that it adds to the base net, and one whose net the
            # extraction put over a limit is buffered.
            length = added
            needed = excess > 0 or driver in buffer_taps
            within = lambda spare: tap_excess(kind, existing, pin_count, distance(places[spare], place) * detour, 1) <= 0
        verdict = "ok"

        def reaches(spare, points):
            return span([places[spare]] + points) * detour <= reach[masters[spare][len(PREFIX):]]

        if needed:
            first = [spare for spare in free_buffers if within(spare)]
            usable = [spare for spare in first if reaches(spare, loads)]
            chain = None
            if usable:
                chain = [min(usable, key=lambda spare: distance(places[spare], place))]
            else:
                # Two buffers in a row, where one cannot reach the loads
                pairs = [(distance(places[one], place) + distance(places[one], places[two]), one, two)
                         for one in first for two in free_buffers
                         if two != one and reaches(one, [places[two]]) and reaches(two, loads)]
                if pairs:
                    chain = list(min(pairs)[1:])
            if chain:
                for spare in chain:
                    free_buffers.remove(spare)
                buffers.append((key, chain, tap[0] if tap else None))
                verdict = "buffered by %s, %.0f um away" % (" then ".join(chain), distance(places[chain[0]], place))
            else:
                # Where no buffer serves, the net stays as it is and the extraction decides.
                verdict = "over the estimate, no buffer within reach"
                over.append(label)
        lines.append("%-58s %8.0f %8.0f  %s" % (label, length, limit, verdict))
    for label in over:
        print("metal_patch: net of %s over the estimate with no buffer within reach" % label)
    if over:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
        raise SystemExit("metal_patch: %d nets over the estimate with no buffer within reach, see %s"
                         % (len(over), args.report))

    # Sources of the layout script's pins
    ids = {}
    for item in placement.items:
        ids[item["name"]] = ("g" if item["name"].startswith("eco_") else "r") + str(len(ids))
    buffer_of = {}
    for index, (key, chain, pin) in enumerate(buffers):
        buffer_of[key] = "b%d" % index

    def source(item, through_buffer=True):
        key = placement.source_key(item)
        if through_buffer and key in buffer_of:
            return "new:%s" % buffer_of[key]
        if "gate" in item:
            return "new:%s" % ids[item["gate"]]
        if "new_register" in item:
            return "new:%s" % ids[item["new_register"]]
        if "const" in item:
            return "const:%d" % int(item["const"])
        if "constant" in item:
            return "const:%d" % int(item["constant"])
        if "port" in item:
            return "port:%s" % item["port"]
        for net_key, kind, points, tap in placement.nets():
            if net_key == key and tap is not None:
                return "pin:%s/%s" % tap[0]
        raise ValueError("unknown source %s" % item)

    gates = []
    for item in placement.items:
        pins = []
        for pin, item_source in sorted(item["inputs"].items()):
            pins += [pin, source(item_source)]
        kind = placement.spare_type(item["name"])
        if kind != item["type"]:
            pins += [part for pin, value in sorted(dict(STAND_INS[item["type"]])[kind].items())
                     for part in (pin, "const:%d" % value)]
        pins += [item["output"], "new:%s" % ids[item["name"]]]
        gates.append((ids[item["name"]], kind, pins, item["name"], placement.assigned[item["name"]]))
    for key, chain, pin in buffers:
        driver = "new:%s" % ids[key[1]] if key[0] == "item" else "pin:%s/%s" % pin
        label = "buffer of " + driver
        for position, spare in enumerate(chain):
            name = buffer_of[key] + ("" if position == len(chain) - 1 else "_%d" % position)
            gates.append((name, masters[spare][len(PREFIX):], ["A", driver, "X", "new:%s" % name], label, spare))
            driver = "new:%s" % name
    sinks = [("%s/%s" % (sink["instance"], sink["pin"]), source(sink["source"])) for sink in patch["sinks"]]
    ties = [(tie["instance"], tie["from"], tie["to"]) for tie in patch["ties"]]
    clocks = []
    for register in patch["new_registers"]:
        reset = register["reset"]
        clocks.append((ids[register["name"]], "%s/%s" % (register["clock"]["instance"], register["clock"]["pin"]),
                       "%s/%s" % (reset["instance"], reset["pin"]) if reset else "-"))

    def brace(word):
        if any(c in word for c in "{}\\"):
            raise ValueError(f"name {word} cannot be quoted")
        return "{" + word + "}"

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/metal_patch.py from {args.patch}\n")
        out.write("set patch_gates {\n")
        for gate_id, kind, pins, name, spare in gates:
            out.write(f"    {{{gate_id} {kind} {{{' '.join(brace(p) for p in pins)}}} {brace(name)} {spare}}}\n")
        out.write("}\nset patch_sinks {\n")
        for name, item in sinks:
            out.write(f"    {{{brace(name)} {brace(item)}}}\n")
        out.write("}\nset patch_ties {\n")
        for name, pin_from, pin_to in ties:
            out.write(f"    {{{brace(name)} {pin_from} {pin_to}}}\n")
        out.write("}\nset patch_clocks {\n")
        for register_id, clock, reset in clocks:
            out.write(f"    {{{register_id} {brace(clock)} {brace(reset)}}}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        for gate_id, kind, pins, name, spare in gates:
            out.write("%-6s %-10s %-28s %s\n" % (gate_id, kind, spare, name))
        out.write("\n%-58s %8s %8s  %s\n" % ("net driver", "wire_um", "reach_um", "verdict"))
        out.write("\n".join(lines) + "\n")
    clusters = collections.Counter(spare.split("_")[1] for *_, spare in gates)
    longest = max((span(points) if tap is None else tap[1]) for key, kind, points, tap in placement.nets())
    print("metal_patch: %d gates and %d new registers on spares in clusters %s, %d buffers, wire %.0f um "
          "before routing, longest net %.0f um" % (len(patch["gates"]), len(patch["new_registers"]),
                                                   ", ".join("%s (%d)" % item for item in sorted(clusters.items())),
                                                   len(buffers), cost, longest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
