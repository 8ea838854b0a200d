#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_reach  # noqa: E402

STORE = "sky130_sram_2kbyte_1rw1r_32x512_8"
STATE = "sky130_sram_1kbyte_1rw1r_32x256_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
PHYSICAL = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")

# Orientation of a DEF component as a function on a point of the master, which has width w and
# height h, giving the offset from the placed lower left corner.
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}

# Ports by edge and by the stretch of that edge that the floorplan gives them
PORT_PLAN = [
    ("north pocket", "top", "pocket", r"dec_|clk_sa$|clk_sb$|cal_clk_sel$"),
    ("radar-cube input", "left", None, r"rc_in\["),
    ("radar-cube output", "right", None, r"rc_out\["),
    ("gain and delay under publish", "bottom", "east_gap", r"gd_"),
    ("AHB-Lite and hclk", "bottom", "ahb_gap", r"h(sel|addr|trans|write|size|burst|prot|wdata|ready|rdata|readyout|resp|clk|resetn)\b"),
    ("rc_clk near the centre", "bottom", "centre_gap", r"rc_clk$"),
    ("scan and resets", "bottom", "gaps", r"scan_|cal_rst_n$"),
]


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def resolve(settings, name):
    """A setting with the variables and environment variables that it names filled in."""
    value = settings[name]
    value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ[match.group(1)], value)
    return re.sub(r"\$(\w+)", lambda match: resolve(settings, match.group(1)), value)


def read_braced(path, name):
    """A setting whose braces span several lines, as a list of words."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^set " + name + r" \{(.*?)^\}", text, re.S | re.M)
    if not match:
        match = re.search(r"^set " + name + r" \{(.*?)\}$", text, re.M)
    return match.group(1).replace("{", " ").replace("}", " ").split() if match else []


def read_lef(paths):
    sizes, pins, layers = {}, {}, {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            kind = re.search(r"TYPE (\w+)", match.group(2))
            if kind and kind.group(1) == "ROUTING":
                layers[match.group(1)] = re.search(r"DIRECTION (\w+)", match.group(2)).group(1)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)(.*?)END\s+\1", body, re.S):
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = map(float, rect.groups())
                    pins[(name, pin.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return sizes, pins, layers


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}}
    section = None
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(v) for v in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS", "REGIONS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    design["components"][current] = {"master": words[2]}
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and current:
                    design["components"][current].update(
                        status=match.group(1), x=float(match.group(2)), y=float(match.group(3)), orient=match.group(4))
            elif section == "PINS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    design["pins"][current] = {"shapes": []}
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["pins"][current]["shapes"].append((match.group(1),) + tuple(float(v) for v in match.groups()[1:]))
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    design["pins"][current]["at"] = (float(match.group(2)), float(match.group(3)), match.group(4))
            elif section == "REGIONS" and words[0] == "-":
                design["regions"][words[1]] = [float(v) for v in re.findall(r"-?\d+", line)[:4]]
            elif section == "BLOCKAGES":
                match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["blockages"].append(tuple(float(v) for v in match.groups()))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    design["nets"][current] = []
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    design["nets"][current].append((inst.replace("\\", ""), pin))
    if "dbu" not in design:
        design["dbu"] = 1000.0
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def pin_box(pin, dbu):
    """Absolute box of a placed pin's first shape, in um."""
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    px, py, orient = pin["at"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = [px + c[0] for c in corners]
    ys = [py + c[1] for c in corners]
    return layer, (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--liberty", action="append",
                        help="slow-corner Liberty of the cells and SRAMs, for the reach of the registers "
                             "(by default the settings' slow library and the SRAMs' beside their LEF)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, lef_pins, layers = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Checker()

    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in (STORE, STATE)}
    store = sorted((c["x"] / dbu, name) for name, c in macros.items() if c["master"] == STORE)
    state = sorted((c["x"] / dbu, name) for name, c in macros.items() if c["master"] == STATE)

    def box_of(name):
        c = components[name]
        w, h = sizes[c["master"]]
        if c["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        return (c["x"] / dbu, c["y"] / dbu, c["x"] / dbu + w, c["y"] / dbu + h)

    # Outline
    die = [v / dbu for v in design["die"]]
    margin_x = float(settings["core_margin"])
    core = (min(box_of(n)[0] for _, n in store + state), min(box_of(n)[1] for _, n in state),
            max(box_of(n)[2] for _, n in store + state), max(box_of(n)[3] for _, n in store))
    width, height = core[2] - core[0], core[3] - core[1]
    check.report("outline", abs(width - float(settings["core_width"])) < 5
                 and abs(height - float(settings["core_height"])) < 5,
                 f"core {width:.1f} x {height:.1f} um, plan {settings['core_width']} x {settings['core_height']}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_area = die_width * die_height
    check.report("die", abs(die_width - 2 * die_height) <= float(settings["die_aspect_tolerance"]) + 1e-6
                 and die_area <= float(settings["die_area_limit"]),
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_area:,.0f} um2, 2:1 within "
                 f"{settings['die_aspect_tolerance']} um and at most {float(settings['die_area_limit']):,.0f} um2")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check.report("margin", all(abs(m - margin_x) < 2.8 for m in margins),
                 "die edge to core " + ", ".join(f"{m:.2f}" for m in margins) + f" um, plan {margin_x}")

    # Macros: count, rows, flush edges and faces
    check.report("macro count", len(store) == 3 and len(state) == 5, f"{len(store)} store and {len(state)} state")

    def face(name, pin):
        c = components[name]
        w, h = sizes[c["master"]]
        x, y = TRANSFORMS[c["orient"]](*lef_pins[(c["master"], pin)], w, h)
        bw, bh = (h, w) if c["orient"] in ("W", "E", "FW", "FE") else (w, h)
        distances = {"west": x, "east": bw - x, "south": y, "north": bh - y}
        return min(distances, key=distances.get)

    store_ok = all(abs(box_of(n)[3] - core[3]) < 0.01 and face(n, "dout0[0]") == "south" for _, n in store)
    check.report("store row", store_ok, "flush with the north edge, port 0 data facing south: "
                 + ", ".join(f"{n.split('.u_macro')[0]} {components[n]['orient']}" for _, n in store))
    if len(store) == 3:
        address_faces = [face(n, "addr0[3]") for _, n in store]
        channel = box_of(store[1][1])[0] - box_of(store[0][1])[2]
        together = channel <= float(settings["store_channel"]) + 1 and address_faces[:2] == ["east", "west"]
        check.report("store west pair", together, f"S0 and S1 {channel:.1f} um apart, address faces {address_faces[:2]}")
        check.report("store east end", abs(box_of(store[2][1])[2] - core[2]) < 0.01 and address_faces[2] == "west",
                     f"S2 at the east edge, address face {address_faces[2]}")
    state_ok = all(abs(box_of(n)[1] - core[1]) < 0.01 and face(n, "addr0[3]") == "north"
                   and components[n]["orient"] in ("W", "E", "FW", "FE") for _, n in state)
    check.report("state row", state_ok, "flush with the south edge, turned, address face up: "
                 + ", ".join(components[n]["orient"] for _, n in state))
    gaps = [box_of(state[i + 1][1])[0] - box_of(state[i][1])[2] for i in range(len(state) - 1)]
    plan_gap = (width - sum(box_of(n)[2] - box_of(n)[0] for _, n in state)) / 4
    # Each state macro may move by up to a gcell to put its data face on the gcell grid.
    check.report("state gaps", len(gaps) == 4 and all(abs(g - plan_gap) < float(settings["gcell_size"]) for g in gaps),
                 "gaps " + ", ".join(f"{g:.1f}" for g in gaps) + f" um, plan {plan_gap:.1f} each")
    data_faces = [face(n, "dout0[0]") for _, n in state]
    edge_facing = [i for i, f in enumerate(data_faces) if (i == 0 and f == "west") or (i == 4 and f == "east")]
    check.report("state data faces", not edge_facing, "data faces " + ", ".join(data_faces))

    # Keep-outs: no cell in a macro halo or in the store channel
    halo = float(settings["macro_halo"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in map(box_of, macros)]
    keepouts += [tuple(v / dbu for v in b) for b in design["blockages"]]
    intruders = []
    for name, c in components.items():
        if name in macros or "x" not in c or c["master"] not in sizes:
            continue
        w, h = sizes[c["master"]]
        x0, y0 = c["x"] / dbu, c["y"] / dbu
        for k in keepouts:
            if x0 < k[2] - 1e-3 and x0 + w > k[0] + 1e-3 and y0 < k[3] - 1e-3 and y0 + h > k[1] + 1e-3:
                inside_macro = any(x0 >= b[0] and x0 + w <= b[2] and y0 >= b[1] and y0 + h <= b[3]
                                   for b in map(box_of, macros))
                if not inside_macro:
                    intruders.append(name)
                break
    check.report("keep-outs", not intruders, f"{len(intruders)} cells in a macro halo of {halo} um or the store "
                 f"channel" + (f", such as {intruders[0]}" if intruders else ""))

    # Utilization: standard cells with scan flops, without taps and fill, over the core outside the macros
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    free = width * height - macro_area

    def cell_area_of(parts):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in parts.values()
                   if c["master"] in sizes and c["master"] not in (STORE, STATE) and not PHYSICAL.search(c["master"]))

    if args.floorplan:
        start = cell_area_of(read_def(args.floorplan)["components"]) / free
        target = float(settings["start_utilization"])
        tolerance = float(settings["check_start_tolerance"])
        # The outline was fixed at the RTL freeze from the plan's figure. A later netlist in the same
        # outline may start lower, never higher.
        check.report("starting utilization", start <= target + tolerance,
                     f"{100 * start:.1f}% of {free / 1e6:.3f} mm2 at the floorplan, plan {100 * target:.0f}% "
                     f"at the RTL freeze, at most {100 * (target + tolerance):.0f}%")
    utilization = cell_area_of(components) / free
    limit = float(settings["check_utilization_max"])
    check.report("placed utilization", utilization <= limit,
                 f"{100 * utilization:.1f}% of {free / 1e6:.3f} mm2 outside the macros, limit {100 * limit:.0f}%")
    band = (core[0], max(box_of(n)[3] for _, n in state) + halo, core[2], min(box_of(n)[1] for _, n in store) - halo)
    band_cells = 0.0
    for c in components.values():
        if c["master"] in sizes and "x" in c and c["master"] not in (STORE, STATE) and not PHYSICAL.search(c["master"]):
            w, h = sizes[c["master"]]
            if band[1] <= c["y"] / dbu + h / 2 <= band[3]:
                band_cells += w * h
    band_density = band_cells / ((band[2] - band[0]) * (band[3] - band[1]))
    limit = float(settings["check_band_density_max"])
    check.report("band density", band_density <= limit,
                 f"{100 * band_density:.1f}% in the band of {band[3] - band[1]:.0f} um, limit {100 * limit:.0f}%")

    # Pins by side
    pocket = (box_of(store[1][1])[2], box_of(store[2][1])[0])
    gap_spans = [(box_of(state[i][1])[2], box_of(state[i + 1][1])[0]) for i in range(len(state) - 1)]
    centre = (core[0] + core[2]) / 2
    centre_gap = min(range(len(gap_spans)), key=lambda i: min(abs(gap_spans[i][0] - centre), abs(gap_spans[i][1] - centre)))
    spans = {"pocket": [pocket], "ahb_gap": [gap_spans[1]], "east_gap": [gap_spans[3]],
             "centre_gap": [gap_spans[centre_gap]], "gaps": gap_spans, None: [(-1e9, 1e9)]}
    placed = {name: pin_box(pin, dbu) for name, pin in design["pins"].items() if "at" in pin and pin["shapes"]}
    for title, edge, span, pattern in PORT_PLAN:
        names = [n for n in placed if re.match(pattern, n)]
        wrong = []
        for name in names:
            layer, (x0, y0, x1, y1) = placed[name]
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            on_edge = {"top": y1 >= die[3] - 0.01, "bottom": y0 <= die[1] + 0.01,
                       "left": x0 <= die[0] + 0.01, "right": x1 >= die[2] - 0.01}[edge]
            along = cx if edge in ("top", "bottom") else cy
            if not on_edge or not any(low <= along <= high for low, high in spans[span]):
                wrong.append(name)
        check.report(f"pins {title}", names and not wrong,
                     f"{len(names)} on the {edge} edge" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))

    # Routing layers
    routing = list(layers)
    low, high = settings["min_routing_layer"], settings["max_routing_layer"]
    layer_ok = low == "met1" and high == "met5" and low in routing and high in routing
    pin_layers = {placed[n][0] for n in placed}
    check.report("routing layers", layer_ok and pin_layers <= set(routing[routing.index(low):routing.index(high) + 1]),
                 f"signals on {low} to {high}, pins on {', '.join(sorted(pin_layers))}")

    # Scan chains: from each scan input through scan data pins and lockup latches to a scan output,
    # across any buffers that design repair put on the way
    drivers = {}
    loads = defaultdict(list)
    port_nets = defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_nets[pin].append(net)
            elif pin in ("Q", "X", "Y"):
                drivers[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    out_ports = {net: pin for pin, nets in port_nets.items() for net in nets if pin.startswith("scan_out")}

    def next_stage(net):
        """The next scan cell, or the scan output, reached from a net through buffers."""
        frontier, seen = [net], {net}
        for _ in range(64):
            following = []
            for current in frontier:
                if current in out_ports:
                    return ("port", out_ports[current], None)
                for inst, pin in loads[current]:
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SCD" or (pin == "D" and "__dlxtn" in master):
                        return ("cell", inst, pin)
                for inst, pin in loads[current]:
                    master = components.get(inst, {}).get("master", "")
                    if pin == "A" and re.search(r"__(clk)?(buf|inv|dlygate)", master):
                        output = drivers.get((inst, "X")) or drivers.get((inst, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return None

    lengths = []
    broken = []
    chained = set()
    chain_count = int(settings["scan_chain_count"])
    for chain in range(chain_count):
        nets = port_nets.get(f"scan_in[{chain}]", [])
        net = nets[0] if nets else None
        flops = 0
        ends = None
        for _ in range(len(components)):
            stage = next_stage(net) if net else None
            if stage is None:
                break
            kind, name, pin = stage
            if kind == "port":
                ends = name
                break
            if pin == "SCD":
                flops += 1
                chained.add(name)
            net = drivers.get((name, "Q"))
        if ends != f"scan_out[{chain}]":
            broken.append(chain)
        lengths.append(flops)
    even = lengths and max(lengths) - min(lengths) <= 1
    check.report("scan chains", not broken and len(lengths) == chain_count and even,
                 f"{chain_count - len(broken)} of {chain_count} reach their output, lengths "
                 f"{min(lengths)} to {max(lengths)}" + (f", chain {broken[0]} broken" if broken else ""))

    # Spare cells: every cluster complete, at its planned centre, clear of the pass-through strip
    # and the overflow boxes, and every register within reach of a cluster
    planned = read_braced(args.settings, "spare_clusters")
    centres = [(float(planned[i]), float(planned[i + 1])) for i in range(0, len(planned), 2)]
    kinds = read_braced(args.settings, "spare_cells")
    wanted = {f"sky130_fd_sc_hd__{kinds[i]}": int(kinds[i + 1]) for i in range(0, len(kinds), 2)}
    reach = float(settings["spare_reach"])
    clear = float(settings["spare_clear"])
    boxes = read_braced(args.settings, "overflow_boxes")
    keep_out = [tuple(float(v) for v in boxes[i:i + 4]) for i in range(0, len(boxes), 4)]
    strip = [v / dbu for v in design["regions"].get("pass_through", [])]
    if strip:
        keep_out.append(tuple(strip))
    clusters = defaultdict(list)
    for name, c in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match and "x" in c:
            w, h = sizes.get(c["master"], (0.0, 0.0))
            clusters[int(match.group(1))].append((c["master"], c["x"] / dbu + w / 2, c["y"] / dbu + h / 2))
    problems = []
    found = []
    for index, (plan_x, plan_y) in enumerate(centres):
        cells = clusters.get(index, [])
        counts = defaultdict(int)
        for master, _, _ in cells:
            counts[master] += 1
        if any(counts[m] != n for m, n in wanted.items()) or counts["sky130_fd_sc_hd__conb_1"] != 1:
            problems.append(f"cluster {index} incomplete")
            continue
        x = sum(c[1] for c in cells) / len(cells)
        y = sum(c[2] for c in cells) / len(cells)
        if abs(x - plan_x) > 25 or abs(y - plan_y) > 25:
            problems.append(f"cluster {index} at ({x:.0f}, {y:.0f}) um, planned ({plan_x:.0f}, {plan_y:.0f})")
        for _, cx, cy in cells:
            if any(x0 - clear < cx < x1 + clear and y0 - clear < cy < y1 + clear for x0, y0, x1, y1 in keep_out):
                problems.append(f"cluster {index} has a cell at ({cx:.0f}, {cy:.0f}) um in a keep-out")
                break
        found.append((x, y))
    farthest = (0.0, None)
    for name, c in components.items():
        if name.startswith("spare_") or "x" not in c or not re.search(r"__(s?df|s?edf)", c["master"]):
            continue
        x, y = c["x"] / dbu, c["y"] / dbu
        distance = min((((x - fx) ** 2 + (y - fy) ** 2) ** 0.5 for fx, fy in found), default=float("inf"))
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > reach:
        problems.append(f"register {farthest[1]} is {farthest[0]:.0f} um from the nearest cluster")
    spare_flops = sorted(name for name, c in components.items()
                         if re.match(r"spare_\d+_", name) and re.search(r"__s?e?df", c["master"]))
    unchained = [name for name in spare_flops if name not in chained]
    if unchained:
        problems.append(f"spare flop {unchained[0]} on no scan chain"
                        + (f", and {len(unchained) - 1} more" if len(unchained) > 1 else ""))
    spare_count = sum(len(cells) for cells in clusters.values())
    check.report("spares", centres and not problems,
                 f"{len(found)} of {len(centres)} clusters complete, {spare_count} cells, "
                 f"{len(spare_flops) - len(unchained)} of {len(spare_flops)} flops on the scan chains, farthest "
                 f"register {farthest[0]:.0f} um from a cluster, limit {reach:.0f} um"
                 + (f"; {problems[0]}" if problems else ""))

    # Spare buffers: every register within its own reach of one. The reach is the distance over
    # which the register's Q can still drive a wire to a buffer within the slew target, from its
    # drive load less the pin capacitance, port load and half-perimeter wire of its net, as the
    # cover was made.
    libraries = args.liberty or [resolve(settings, "slow_lib")] + [
        re.sub(r"\.lef$", "_TT_1p8V_25C.lib", path) for path in args.lef
        if os.path.basename(path).startswith("sky130_sram_")]
    pin_caps = {}
    for path in libraries:
        with open(path) as source:
            pin_caps.update(spare_reach.pin_capacitances(source.read()))
    with open(libraries[0]) as source:
        library = source.read()

    def pin_cap(master, pin):
        cap = pin_caps.get((master, pin), pin_caps.get((master, re.sub(r"\[\d+\]$", "", pin))))
        if cap is None:
            raise SystemExit(f"check_floorplan: no capacitance for {master}/{pin} in {', '.join(libraries)}")
        return cap

    # Drive loads of the settings against the Liberty
    slew_target = float(settings["spare_slew_target"])
    clock_slew = float(settings["spare_clock_slew"])
    entries = read_braced(args.settings, "spare_drive_loads")
    drive_loads = {entries[i]: float(entries[i + 1]) for i in range(0, len(entries), 2)}
    wrong = []
    for kind, load in sorted(drive_loads.items()):
        text = spare_reach.cell_text(library, "sky130_fd_sc_hd__" + kind)
        found = spare_reach.tables(text, "rise_transition") + spare_reach.tables(text, "fall_transition")
        derived = min(spare_reach.load_for_slew(table, clock_slew, slew_target) for table in found) * 1000.0
        limits = [float(value) * 1000.0 for value in re.findall(r"max_capacitance\s*:\s*([\d.eE-]+)", text)]
        if limits:
            derived = min(derived, min(limits))
        if abs(derived - load) > 0.1:
            wrong.append(f"{kind} {load:.1f} fF, the Liberty gives {derived:.1f}")
    check.report("spare drive loads", drive_loads and not wrong,
                 f"{len(drive_loads)} register types at {slew_target} ns and a clock slew of {clock_slew} ns"
                 + (f"; {wrong[0]}" if wrong else ""))

    # Pin places in um, from the component and the pin's centre in its LEF macro
    def pin_place(inst, pin):
        c = components[inst]
        w, h = sizes[c["master"]]
        px, py = lef_pins[(c["master"], pin)]
        dx, dy = TRANSFORMS[c["orient"]](px, py, w, h)
        return c["x"] / dbu + dx, c["y"] / dbu + dy

    net_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    wire_cap = float(settings["spare_wire_cap"])
    detour = float(settings["spare_wire_detour"])
    port_load = float(settings["spare_port_load"])
    floor = float(settings["spare_reach_floor"])
    point_master = settings["spare_point_buffer"]
    buffer_pin = pin_cap(point_master, "A")
    points = []
    for name, c in components.items():
        if re.match(r"spare_p\d+_", name) and "x" in c and c["master"] == point_master:
            points.append((c["x"] / dbu, c["y"] / dbu))
    worst = None
    registers = 0
    unknown = []
    for name, c in components.items():
        match = re.search(r"__(s?e?df\w+)$", c["master"])
        if name.startswith("spare_") or "x" not in c or not match or (name, "Q") not in net_of:
            continue
        if match.group(1) not in drive_loads:
            unknown.append(f"{name} ({match.group(1)})")
            continue
        registers += 1
        places = [pin_place(name, "Q")]
        load = 0.0
        for inst, pin in design["nets"][net_of[(name, "Q")]]:
            if inst == "PIN":
                _, box = pin_box(design["pins"][pin], dbu)
                places += [box[:2], box[2:]]
                load += port_load
            elif inst != name and inst in components:
                places.append(pin_place(inst, pin))
                load += pin_cap(components[inst]["master"], pin)
        load += wire_cap * (max(x for x, _ in places) - min(x for x, _ in places)
                            + max(y for _, y in places) - min(y for _, y in places))
        reach = max(floor, (drive_loads[match.group(1)] - load - buffer_pin) / (wire_cap * detour))
        x, y = c["x"] / dbu, c["y"] / dbu
        distance = min((abs(x - px) + abs(y - py) for px, py in points), default=float("inf"))
        if worst is None or distance - reach > worst[0]:
            worst = (distance - reach, name, distance, reach)
    # The legalizer moves registers and buffers after the cover is made.
    excess, register, distance, reach = worst if worst else (float("inf"), "none", 0.0, 0.0)
    allowance = float(settings["check_point_legalization"])
    check.report("spare buffers", points and not unknown and excess <= allowance,
                 f"{len(points)} buffers at {len(points) // int(settings['spare_point_buffers'])} points for "
                 f"{registers} registers, worst {register} {distance:.0f} um from one with a reach of "
                 f"{reach:.0f} um, allowed {allowance:.0f} um of legalization beyond it"
                 + (f"; no drive load for {unknown[0]}" if unknown else ""))

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
