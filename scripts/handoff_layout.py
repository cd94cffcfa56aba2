# ==============================================================================
# handoff_layout.py -- GDS and LEF read back in KLayout
# ==============================================================================
import argparse
import collections
import re
import sys

import klayout.db as db


def read_def(path):
    """Die box, pins (name, use, layers, centre) and layer blockages, in um."""
    die = None
    pins = {}
    blockages = collections.defaultdict(list)
    units = 1000.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "use": "SIGNAL", "layers": set(), "rects": [], "at": None}
                    pins[words[1]] = current
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    current["layers"].add(match.group(1))
                    current["rects"].append([int(value) for value in match.groups()[1:]])
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    if match.group(3) != "N" and current["use"] == "SIGNAL":
                        sys.exit(f"def: pin {current['name']} is turned {match.group(3)}")
                    current["at"] = (int(match.group(1)), int(match.group(2)))
            elif section == "BLOCKAGES":
                match = re.search(r"LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages[match.group(1)].append(tuple(int(value) / units for value in match.groups()[1:]))
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            x1, y1, x2, y2 = pin["rects"][0]
            pin["centre"] = ((pin["at"][0] + (x1 + x2) / 2) / units, (pin["at"][1] + (y1 + y2) / 2) / units)
    return die, pins, blockages


def edge_of(point, box):
    x, y = point
    gaps = {"west": x - box[0], "south": y - box[1], "east": box[2] - x, "north": box[3] - y}
    return min(gaps, key=gaps.get)


def layer_numbers(tech):
    with open(tech) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def tally(entries):
    return ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(entries.items()))


def check_gds(options, die, pins, keep_outs, numbers):
    faults = []
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.level]:
        faults.append(f"top cells {tops}, {options.level} expected")
        return faults, ""
    top = layout.top_cell()
    box = top.dbbox()
    size = (box.width(), box.height())
    if abs(box.left - die[0]) > 1e-3 or abs(box.bottom - die[1]) > 1e-3 or \
            abs(box.right - die[2]) > 1e-3 or abs(box.top - die[3]) > 1e-3:
        faults.append(f"extent {box}, the die is {die}")

    # One label a pin, on the pin's layer.
    labels = collections.Counter()
    supplies = collections.defaultdict(set)
    found = set()
    for name, (layer, datatype) in numbers.items():
        if not name.endswith(".LABEL") or not name.startswith("M"):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        metal = name.split(".")[0]
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            text = shape.text_string
            found.add(text)
            if text in pins and pins[text]["use"] != "SIGNAL":
                supplies[text].add(metal)
            elif text in pins:
                point = shape.dtext.position()
                labels[(edge_of((point.x, point.y), die), metal)] += 1
    expected = collections.Counter()
    for pin in pins.values():
        if pin["use"] == "SIGNAL":
            for layer in pin["layers"]:
                expected[(edge_of(pin["centre"], die), layer)] += 1
    if labels != expected:
        faults.append(f"pin labels by edge and layer {tally(labels)}, the DEF has {tally(expected)}")
    missing = sorted(set(pins) - found)
    if missing:
        faults.append(f"{len(missing)} pins without a label, first {missing[:3]}")

    # Blocks inside, and nothing of the design's own in a keep-out.
    blocks = collections.Counter(instance.cell.name for instance in top.each_inst()
                                 if instance.cell.name in options.blocks)
    for block in options.blocks:
        if not blocks[block]:
            faults.append(f"no instance of {block}")
    for layer, boxes in keep_outs.items():
        if layer not in numbers:
            continue
        index = layout.find_layer(*numbers[layer])
        if index is None:
            continue
        for x1, y1, x2, y2 in boxes:
            region = db.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
            shapes = top.begin_shapes_rec_overlapping(index, region)
            while not shapes.at_end():
                inside = shapes.shape().bbox().transformed(shapes.trans()) & region
                if not inside.empty() and inside.area() > 0:
                    faults.append(f"{layer} shape in the keep-out at {inside.to_dtype(layout.dbu)}")
                    break
                shapes.next()
    signal = sum(labels.values())
    summary = (f"cell {options.level}, {size[0]:.3f} x {size[1]:.3f} um, {signal} signal pins ({tally(labels)}), "
               f"supplies {', '.join(f'{name} {sorted(layers)}' for name, layers in sorted(supplies.items()))}, "
               f"blocks {', '.join(f'{name} {count}' for name, count in sorted(blocks.items()))}")
    return faults, summary


def check_lef(options, die, pins, keep_outs):
    faults = []
    layout = db.Layout()
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.pin_property_name = "pin"
    load.lefdef_config = config
    layout.read(options.lef, load)
    cells = [cell.name for cell in layout.top_cells()]
    if cells != [options.level]:
        faults.append(f"macros {cells}, {options.level} expected")
        return faults, ""
    cell = layout.top_cell()
    outline = None
    shapes = collections.defaultdict(lambda: collections.defaultdict(list))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                continue
            if info.name == "OUTLINE":
                outline = shape.dbbox()
            elif info.name.endswith(".PIN"):
                shapes[shape.property("pin")][info.name.split(".")[0]].append(shape.dbbox())
            elif info.name.endswith(".OBS"):
                shapes[None][info.name.split(".")[0]].append(shape.dbbox())
    if outline is None or abs(outline.width() - (die[2] - die[0])) > 1e-3 or \
            abs(outline.height() - (die[3] - die[1])) > 1e-3:
        faults.append(f"size {outline}, the die is {die}")

    found = collections.Counter()
    expected = collections.Counter()
    supplies = {}
    for name, pin in pins.items():
        if name not in shapes:
            faults.append(f"pin {name} missing")
            continue
        if pin["use"] != "SIGNAL":
            supplies[name] = {layer: len(boxes) for layer, boxes in shapes[name].items()}
            if set(shapes[name]) != pin["layers"]:
                faults.append(f"{name} on {sorted(shapes[name])}, the DEF has {sorted(pin['layers'])}")
            continue
        for layer in pin["layers"]:
            expected[(edge_of(pin["centre"], die), layer)] += 1
        for layer, boxes in shapes[name].items():
            centre = boxes[0].center()
            found[(edge_of((centre.x, centre.y), die), layer)] += 1
    extra = sorted(name for name in shapes if name is not None and name not in pins)
    if extra:
        faults.append(f"{len(extra)} pins that the DEF lacks, first {extra[:3]}")
    if found != expected:
        faults.append(f"pins by edge and layer {tally(found)}, the DEF has {tally(expected)}")

    # Every routing layer obstructed but in the keep-outs, which stay open.
    obstruction = shapes[None]
    for layer in options.routing_layers:
        region = db.Region([box.to_itype(layout.dbu) for box in obstruction.get(layer, [])])
        free = db.Region(db.DBox(*die).to_itype(layout.dbu)) - region
        open_boxes = db.Region([db.DBox(*box).to_itype(layout.dbu) for box in keep_outs.get(layer, [])])
        if not (free - open_boxes).is_empty():
            faults.append(f"{layer} not obstructed outside the keep-outs")
        if not (open_boxes - free).is_empty():
            faults.append(f"{layer} obstructed in a keep-out")
    keep_out_text = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(keep_outs.items())) or "none"
    summary = (f"macro {options.level}, {outline.width():.3f} x {outline.height():.3f} um, "
               f"{sum(found.values())} signal pins ({tally(found)}), supplies "
               f"{', '.join(f'{name} {layers}' for name, layers in sorted(supplies.items()))}, "
               f"keep-out left open on {keep_out_text}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--routing-layers", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    options = parser.parse_args()

    die, pins, keep_outs = read_def(options.def_file)
    failed = False
    for view, check in (("gds", lambda: check_gds(options, die, pins, keep_outs, layer_numbers(options.tech))),
                        ("lef", lambda: check_lef(options, die, pins, keep_outs))):
        try:
            faults, summary = check()
        except Exception as error:
            faults, summary = [f"read-back stopped: {error}"], ""
        if faults:
            failed = True
            print(f"handoff: {options.level} {view} FAIL {'; '.join(faults[:4])}")
        else:
            print(f"handoff: {options.level} {view} PASS {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
