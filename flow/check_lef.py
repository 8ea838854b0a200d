#!/usr/bin/env python3
"""The LEF abstract of sumbawa_cal against its GDS: outline, pins, supply pins and obstructions."""

import argparse
import sys

import klayout.db as db

# sky130 GDS layers of the LEF routing layers, and the datatypes of drawing, pin and label
GDS_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
BOUNDARY = (235, 4)
SUPPLY_LAYER = "met5"
# The supply pins are the last stretch of each met5 strap at the west and east edges
STRAP_END_UM = 1.6
TOLERANCE_UM = 0.001


def read_lef(path):
    """Size, pins {name: {"use", "rects": [(layer, box)]}} and obstructions [(layer, box)]."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "rects": []}
            elif key == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = db.DBox(*(float(value) for value in words[1:5]))
                if in_obs:
                    obstructions.append((layer, box))
                elif pin:
                    pins[pin]["rects"].append((layer, box))
    return size, pins, obstructions


def region_of(boxes, dbu):
    region = db.Region()
    for box in boxes:
        region.insert(db.Box.from_dbox(box.transformed(db.DCplxTrans(1 / dbu))))
    return region.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    size, pins, obstructions = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    faults = []

    # Outline
    boundary_layer = layout.find_layer(*BOUNDARY)
    outline = top.dbbox_per_layer(boundary_layer) if boundary_layer is not None else top.dbbox()
    if size is None:
        faults.append("the LEF gives no SIZE")
    elif (abs(outline.left) > TOLERANCE_UM or abs(outline.bottom) > TOLERANCE_UM
          or abs(outline.width() - size[0]) > TOLERANCE_UM or abs(outline.height() - size[1]) > TOLERANCE_UM):
        faults.append(f"the LEF outline {size[0]} x {size[1]} is not the GDS boundary {outline}")
    die = db.Region(db.Box.from_dbox(outline.transformed(db.DCplxTrans(1 / dbu))))

    def shapes(layer_name, datatype, flat=True):
        index = layout.find_layer(GDS_LAYERS[layer_name], datatype)
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index) if flat else top.shapes(index)).merged()

    def labels(layer_name):
        index = layout.find_layer(GDS_LAYERS[layer_name], LABEL)
        found = []
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found.append((shape.text.string, shape.text.trans.disp))
        return found

    if not pins:
        faults.append("the LEF has no pins")

    # Every LEF pin shape stands on a pin shape of its layer in the GDS and reaches the outline,
    # and every GDS label names a pin whose LEF shape holds it.
    pin_shapes = {name: shapes(name, PIN, flat=False) for name in GDS_LAYERS}
    signal_rects = 0
    for name, pin in pins.items():
        if not pin["rects"]:
            faults.append(f"pin {name} has no shape in the LEF")
        for layer_name, box in pin["rects"]:
            if layer_name not in GDS_LAYERS:
                faults.append(f"pin {name} on {layer_name}, which has no GDS layer here")
                continue
            rect = region_of([box], dbu)
            if not (rect - pin_shapes[layer_name]).is_empty():
                faults.append(f"pin {name}: {layer_name} {box} is not on a GDS pin shape")
            if pin["use"] == "SIGNAL":
                signal_rects += 1
                if not (box.left <= outline.left + TOLERANCE_UM or box.right >= outline.right - TOLERANCE_UM
                        or box.bottom <= outline.bottom + TOLERANCE_UM or box.top >= outline.top - TOLERANCE_UM):
                    faults.append(f"pin {name}: {layer_name} {box} does not reach the outline")
    for layer_name in GDS_LAYERS:
        for text, point in labels(layer_name):
            pin = pins.get(text)
            holders = [box for rect_layer, box in (pin["rects"] if pin else []) if rect_layer == layer_name
                       and box.enlarged(TOLERANCE_UM, TOLERANCE_UM).contains(point.to_dtype(dbu))]
            if pin is None:
                faults.append(f"GDS label {text} on {layer_name} names no LEF pin")
            elif not holders:
                faults.append(f"GDS label {text} on {layer_name} at {point.to_dtype(dbu)} is outside its LEF pin")
    for layer_name, region in pin_shapes.items():
        lef_pins = region_of([box for pin in pins.values() for rect_layer, box in pin["rects"]
                              if rect_layer == layer_name], dbu)
        stray = region - lef_pins
        if not stray.is_empty():
            faults.append(f"{stray.count()} GDS pin shapes on {layer_name} have no LEF pin, such as "
                          f"{stray[0].bbox().to_dtype(dbu)}")

    # Supply pins at the ends of the met5 straps: each strap end on the outline is a pin
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(pins[name]["use"] for name in supplies) != ["GROUND", "POWER"]:
        faults.append(f"supply pins {supplies}, not one power and one ground")
    supply_rects = region_of([box for name in supplies for layer_name, box in pins[name]["rects"]
                              if layer_name == SUPPLY_LAYER], dbu)
    edge_strips = region_of([db.DBox(outline.left, outline.bottom, outline.left + STRAP_END_UM, outline.top),
                             db.DBox(outline.right - STRAP_END_UM, outline.bottom, outline.right, outline.top)], dbu)
    strap_ends = shapes(SUPPLY_LAYER, DRAWING) & edge_strips
    uncovered = strap_ends - supply_rects.sized(1)
    if not uncovered.is_empty():
        faults.append(f"{uncovered.count()} met5 strap ends on the outline have no supply pin, such as "
                      f"{uncovered[0].bbox().to_dtype(dbu)}")
    supply_labels = {text for text, _ in labels(SUPPLY_LAYER)}
    for name in supplies:
        if name not in supply_labels:
            faults.append(f"supply {name} has no label on {SUPPLY_LAYER} in the GDS")

    # Obstructions: what the GDS draws on each layer, pins aside, lies under the LEF's obstructions
    for layer_name in GDS_LAYERS:
        drawn_index = layout.find_layer(GDS_LAYERS[layer_name], DRAWING)
        if drawn_index is None:
            continue
        extent = top.dbbox_per_layer(drawn_index)
        if extent.empty():
            continue
        blocked = region_of([box for obs_layer, box in obstructions if obs_layer == layer_name], dbu)
        if (region_of([extent], dbu) - blocked).is_empty():
            continue
        lef_pins = region_of([box for pin in pins.values() for rect_layer, box in pin["rects"]
                              if rect_layer == layer_name], dbu)
        open_metal = shapes(layer_name, DRAWING) - blocked - lef_pins
        if not open_metal.is_empty():
            faults.append(f"{open_metal.count()} shapes on {layer_name} lie outside the LEF's obstructions, "
                          f"such as {open_metal[0].bbox().to_dtype(dbu)}")

    for fault in faults[:30]:
        print("check_lef: FAIL " + fault)
    signals = len(pins) - len(supplies)
    print(f"check_lef: {signals} signal pins with {signal_rects} shapes, {len(supplies)} supply pins with "
          f"{sum(len(pins[name]['rects']) for name in supplies)} strap ends, outline {outline.width():.3f} x "
          f"{outline.height():.3f} um, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
