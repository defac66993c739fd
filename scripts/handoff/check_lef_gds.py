# An abstract read back against its GDS: outline, pin names, layers and places, pin edges and supply layer
# Run: klayout -b -r scripts/handoff/check_lef_gds.py -rd lef=FILE -rd gds=FILE -rd map=STREAM_MAP
#      -rd supply_layer=TopMetal2 [-rd edges="west east north"]

import re
import sys

import pya

TOLERANCE = 0.005


def fail(message):
    print(f"LEF FAIL: {message}")
    sys.exit(1)


def read_map(path):
    """Pin, label and outline layers of the stream map, as (layer, datatype)"""
    pins, labels, outline = {}, {}, None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = words
        pair = (int(number), int(datatype))
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = pair
        elif purposes == "PIN,LEFPIN":
            pins[name] = pair
        elif name == "DIEAREA":
            outline = pair
    if not pins or not labels or outline is None:
        fail(f"{path} gives no pin, label or die area layers")
    return pins, labels, outline


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{path}: {name} has its origin at {origin.group(1)} {origin.group(2)}")
    pins = {}
    for pin, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, *[float(value) for value in words[1:5]]))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {pin} has a {words[0]}, which this check does not read")
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
    return name, float(size.group(1)), float(size.group(2)), pins


def main():
    lef_path, gds_path = globals()["lef"], globals()["gds"]
    supply_layer = globals()["supply_layer"]
    edges = globals().get("edges", "west east north").split()
    pin_layers, label_layers, outline_layer = read_map(globals()["map"])
    name, width, height, pins = read_lef(lef_path)

    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(f"cannot read {gds_path}: {error}")
    cell = layout.cell(name)
    if cell is None:
        fail(f"{gds_path} has no cell {name}")
    dbu = layout.dbu

    # Outline
    index = layout.find_layer(*outline_layer)
    boxes = [shape.bbox() for shape in cell.shapes(index).each()] if index is not None else []
    if boxes:
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        source = f"die area layer {outline_layer[0]}/{outline_layer[1]}"
    else:
        box = cell.bbox()
        source = "cell extent"
    gds_box = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    if any(abs(a - b) > TOLERANCE for a, b in zip(gds_box, (0.0, 0.0, width, height))):
        fail(f"outline: LEF {name} is 0 0 {width} {height}, GDS {source} is "
             + " ".join(f"{value:.3f}" for value in gds_box))
    print(f"{name}: outline {width} x {height} um agrees with the GDS {source}")

    # Labels and pin shapes of the top cell alone
    labels = {}
    for layer, pair in label_layers.items():
        index = layout.find_layer(*pair)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((layer, point.x * dbu, point.y * dbu))
    regions = {}
    for layer, pair in pin_layers.items():
        index = layout.find_layer(*pair)
        if index is not None:
            regions[layer] = pya.Region(cell.shapes(index))

    problems = []
    supply = {}
    for pin, (use, shapes) in sorted(pins.items()):
        found = labels.get(pin, [])
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in pin_layers:
                problems.append(f"{pin}: LEF layer {layer} is not in the stream map")
                continue
            rect = pya.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            covered = regions.get(layer, pya.Region()) & pya.Region(rect)
            if covered.area() < rect.area():
                problems.append(f"{pin}: {layer} {x0} {y0} {x1} {y1} is not all pin shape in the GDS")
        inside = [label for label in found
                  if any(label[0] == layer and x0 - TOLERANCE <= label[1] <= x1 + TOLERANCE
                         and y0 - TOLERANCE <= label[2] <= y1 + TOLERANCE
                         for layer, x0, y0, x1, y1 in shapes)]
        if not inside:
            where = ", ".join(f"{layer} {x:.3f} {y:.3f}" for layer, x, y in found) or "none"
            problems.append(f"{pin}: no GDS label on one of its LEF shapes (labels: {where})")
        if use in ("POWER", "GROUND"):
            supply[pin] = shapes
            off = sorted({layer for layer, *_ in shapes if layer != supply_layer})
            if off:
                problems.append(f"{pin}: supply pin shapes on {' '.join(off)}, not only {supply_layer}")
            continue
        sides = set()
        for layer, x0, y0, x1, y1 in shapes:
            if abs(x0) <= TOLERANCE:
                sides.add("west")
            if abs(x1 - width) <= TOLERANCE:
                sides.add("east")
            if abs(y1 - height) <= TOLERANCE:
                sides.add("north")
            if abs(y0) <= TOLERANCE:
                sides.add("south")
        if not sides & set(edges):
            problems.append(f"{pin}: on {' '.join(sorted(sides)) or 'no edge'}, not on {' '.join(edges)}")
    for net in ("POWER", "GROUND"):
        if not any(pins[pin][0] == net for pin in supply):
            problems.append(f"no {net.lower()} pin")
    extra = sorted(set(labels) - set(pins))
    if extra:
        problems.append(f"{len(extra)} GDS labels are no LEF pin, for example {extra[:5]}")

    for problem in problems[:40]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} differences between {lef_path} and {gds_path}")
    signals = len(pins) - len(supply)
    print(f"{name}: {signals} signal pins on {' '.join(edges)}, supply pins "
          f"{' '.join(sorted(supply))} on {supply_layer}, each with its label and pin shapes in the GDS")
    print("LEF PASS")


main()
