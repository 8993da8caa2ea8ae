#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : floorplan, regions, gates and trunk picture
# ============================================================================
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

TRUNK_PREFIX = "clk_trunk_"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
POINT = re.compile(r"\( (-?\d+) (-?\d+) \)")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words == ["END", macro]:
                    macro = None
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, blocks


def def_statements(path, wanted):
    # Yields (section, statement) for each "- ... ;" statement of the wanted
    # sections, and ("HEADER", line) for the lines before the first section.
    section = None
    statement = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                match = re.match(r"^([A-Z]+) \d+ ;$", line)
                if match:
                    section = match.group(1)
                elif line:
                    yield "HEADER", line
                continue
            if line == f"END {section}":
                if statement:
                    raise InputError(f"{path}:{number}: statement without end in {section}")
                section = None
                continue
            if section not in wanted:
                continue
            if not statement and not line.startswith("- "):
                raise InputError(f"{path}:{number}: line not understood in {section}: {line}")
            statement.append(line)
            if line.endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no end")


def wire_paths(tokens):
    # Routed segments of a net as (layer, points); vias and patches are left
    # out, because the picture shows the wires only.
    paths = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                index += 7
            elif token == "VIRTUAL":
                index += 5
            elif token == "(":
                end = tokens.index(")", index) if ")" in tokens[index:] else len(tokens)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3) or not all(re.match(r"^(-?\d+|\*)$", value) for value in values) \
                        or "*" in values and not points:
                    raise InputError(f"wire point not understood: {' '.join(tokens[index:end + 1])}")
                last = points[-1] if points else None
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
            elif re.match(r"^[A-Za-z_][\w\[\]./]*$", token):
                index += 1
            else:
                raise InputError(f"wire token not understood: {token}")
        if len(points) >= 2:
            paths.append((layer, points))
    return paths


def read_def(path, sizes, blocks):
    design = {"units": None, "die": None, "cells": [], "macros": [], "notch": None, "regions": {},
              "nets": {}, "masters": {}}
    blockages = []
    for section, text in def_statements(path, {"COMPONENTS", "BLOCKAGES", "REGIONS", "NETS"}):
        if section == "HEADER":
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                box = RECT.search("RECT " + text[len("DIEAREA "):])
                if not box or len(POINT.findall(text)) != 2:
                    raise InputError(f"{path}: the die area is not one rectangle: {text}")
                design["die"] = tuple(int(value) for value in box.groups())
        elif section == "COMPONENTS":
            words = text.split()
            name, master = words[1], words[2]
            place = PLACE.search(text)
            if not place:
                raise InputError(f"{path}: component {name} is not placed")
            if master not in sizes:
                raise InputError(f"{path}: component {name} has cell {master}, which no LEF holds")
            design["masters"][name] = master
            if PHYSICAL.match(master):
                continue
            _, x, y, orient = place.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            units = design["units"]
            box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
            design["macros" if master in blocks else "cells"].append((name, box))
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                box = RECT.search(text)
                if not box:
                    raise InputError(f"{path}: placement blockage not understood: {text}")
                blockages.append(tuple(int(value) for value in box.groups()))
            elif not text.startswith("- LAYER"):
                raise InputError(f"{path}: blockage not understood: {text}")
        elif section == "REGIONS":
            points = [int(value) for point in POINT.findall(text) for value in point]
            if not points or len(points) % 4:
                raise InputError(f"{path}: region not understood: {text}")
            design["regions"][text.split()[1]] = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
        elif section == "NETS":
            name = text.split()[1]
            head = text.split(" + ")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if name == "core_clk" or any(inst.startswith(TRUNK_PREFIX) for inst, _ in connections):
                try:
                    design["nets"][name] = (connections, wire_paths(text.split()))
                except InputError as error:
                    raise InputError(f"{path}: net {name}: {error}")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    if not design["cells"]:
        raise InputError(f"{path}: no placed standard cells")
    if len(blockages) != 1:
        raise InputError(f"{path}: {len(blockages)} placement blockages, expected one (the notch)")
    design["notch"] = blockages[0]
    return design


def read_regions(path, die):
    # Boxes in fractions of the die, snapped to the site and row grid as the
    # regions stage does.
    x0, y0, x1, y1 = die
    site, row = 54, 270
    regions = {}
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].split()
        if not words or words[0] == "cells":
            continue
        if words[0] != "box" or len(words) != 6:
            raise InputError(f"{path}:{number}: line not understood: {raw.strip()}")
        fractions = [float(value) for value in words[2:]]
        snap = lambda share, size, step: round(share * size / step) * step
        regions.setdefault(words[1], []).append((
            x0 + snap(fractions[0], x1 - x0, site), y0 + snap(fractions[1], y1 - y0, row),
            x0 + snap(fractions[2], x1 - x0, site), y0 + snap(fractions[3], y1 - y0, row)))
    if not regions:
        raise InputError(f"{path}: no region boxes")
    return regions


# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
def follow_trunk(design):
    # From the core_clk port through the trunk buffers, to the gates and to
    # the regional trees.
    nets = design["nets"]
    if "core_clk" not in nets:
        raise InputError("the DEF has no core_clk net")
    outputs = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if pin == "Y":
                outputs[inst] = name
    trunk_nets, buffers, gates = ["core_clk"], [], []
    for net in trunk_nets:
        for inst, pin in nets[net][0]:
            if inst.startswith(TRUNK_PREFIX) and pin == "A":
                if inst not in outputs:
                    raise InputError(f"trunk buffer {inst} drives no net")
                buffers.append(inst)
                trunk_nets.append(outputs[inst])
            elif design["masters"].get(inst, "").startswith("ICG") and pin == "CLK":
                gates.append(inst)
    for name in (TRUNK_PREFIX + "root", TRUNK_PREFIX + "neck"):
        if name not in buffers:
            raise InputError(f"the trunk has no {name}")
    all_gates = [name for name, master in design["masters"].items() if master.startswith("ICG")]
    if not gates or len(gates) != len(all_gates):
        raise InputError(f"{len(gates)} of the {len(all_gates)} clock gates hang on the trunk")
    return trunk_nets, buffers, gates


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
STYLES = {
    "panel":   dict(fill=0xffffff, frame=0x3c3c3c, dither=0, width=1),
    "cells":   dict(fill=0xd4d4d4, frame=0xd4d4d4, dither=0, width=0),
    "macros":  dict(fill=0x8a8a8a, frame=0x3c3c3c, dither=0, width=1),
    "notch":   dict(fill=0x9a9a9a, frame=0x3c3c3c, dither=5, width=1),
    "outline": dict(fill=0x000000, frame=0x000000, dither=1, width=2),
    "regions": dict(fill=0x1c4fb4, frame=0x1c4fb4, dither=1, width=2),
    "trunk":   dict(fill=0xe06a00, frame=0xe06a00, dither=0, width=1),
    "buffers": dict(fill=0xe06a00, frame=0x000000, dither=0, width=1),
    "gates":   dict(fill=0xd00000, frame=0x000000, dither=0, width=1),
    "labels":  dict(fill=0x1c4fb4, frame=0x1c4fb4, dither=1, width=0),
    "legend":  dict(fill=0x000000, frame=0x000000, dither=1, width=0),
    "added":   dict(fill=0x00a050, frame=0x00a050, dither=0, width=0),
    "spares":  dict(fill=0x8e24aa, frame=0x8e24aa, dither=0, width=3),
}


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan picture from the final DEF.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--added", help="cell report of an ECO, whose added cells are drawn apart")
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    design = read_def(args.def_file, sizes, blocks)
    units = design["units"]
    um = lambda value: round(value * units)
    regions = design["regions"] or read_regions(args.regions, design["die"])
    trunk_nets, buffers, gates = follow_trunk(design)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}
    box = lambda values: db.Box(*values)

    added = set()
    if args.added:
        with open(args.added) as report:
            added = {line.split()[1].replace("\\", "") for line in report if line.startswith("+ ")}
        if not added:
            raise InputError(f"{args.added}: no added cell")
    spares = 0
    for name, values in design["cells"]:
        name = name.replace("\\", "")
        layer = "added" if name in added else "spares" if name.startswith("spare_") else "cells"
        spares += layer == "spares"
        top.shapes(layers[layer]).insert(box(values))
    for _, values in design["macros"]:
        top.shapes(layers["macros"]).insert(box(values))
    die, notch = design["die"], design["notch"]
    outline = db.Region(box(die)) - db.Region(box(notch))
    top.shapes(layers["outline"]).insert(outline)

    # Names at the north-west corner of each region's largest box
    text_size = um(2.6)
    for name, boxes in regions.items():
        for values in boxes:
            top.shapes(layers["regions"]).insert(box(values))
        largest = max(boxes, key=lambda values: (values[2] - values[0]) * (values[3] - values[1]))
        label = db.Text(name, db.Trans(largest[0] + um(1.0), largest[3] - um(1.0) - text_size))
        label.size = text_size
        top.shapes(layers["labels"]).insert(label)

    # Wires are drawn far wider than routed so that they show at 0.2 um a pixel.
    for net in trunk_nets:
        for _, points in design["nets"][net][1]:
            path = db.Path([db.Point(x, y) for x, y in points], um(0.7), um(0.35), um(0.35))
            top.shapes(layers["trunk"]).insert(path)
    component = dict(design["cells"] + design["macros"])

    def marker(name, half):
        centre = db.Box(*component[name]).center()
        return db.Box(centre.x - um(half), centre.y - um(half), centre.x + um(half), centre.y + um(half))

    for name in buffers:
        top.shapes(layers["buffers"]).insert(marker(name, 0.9))
    for name in gates:
        top.shapes(layers["gates"]).insert(marker(name, 1.6))
    for name in (TRUNK_PREFIX + "root", TRUNK_PREFIX + "neck"):
        centre = db.Box(*component[name]).center()
        label = db.Text(name[len(TRUNK_PREFIX):], db.Trans(centre.x + um(1.5), centre.y + um(0.5)))
        label.size = text_size
        top.shapes(layers["legend"]).insert(label)

    # Legend on a panel in the notch
    entries = (("gates", "regional clock gate"), ("buffers", "trunk buffer"), ("trunk", "trunk wire"),
               ("regions", "placement region"), ("macros", "SRAM macro"), ("cells", "standard cells"),
               ("notch", "notch, blocked"))
    if added:
        entries = entries[:-1] + (("added", "ECO cells"),) + entries[-1:]
    if spares:
        entries = entries[:-1] + (("spares", "spare cells"),) + entries[-1:]
    legend_x = notch[0] + um(2.5)
    legend_y = notch[3] - um(5.0)
    step = um(4.8)
    if step * len(entries) > notch[3] - notch[1] - um(4.0):
        step = (notch[3] - notch[1] - um(6.0)) // len(entries)
    panel = (notch[0] + um(1.5), legend_y - step * (len(entries) - 1) - um(1.2), notch[2] - um(1.5), notch[3] - um(1.5))
    top.shapes(layers["panel"]).insert(box(panel))
    top.shapes(layers["notch"]).insert(db.Region(box(notch)) - db.Region(box(panel)))
    for layer, text in entries:
        top.shapes(layers[layer]).insert(db.Box(legend_x, legend_y, legend_x + um(2.4), legend_y + um(2.4)))
        label = db.Text(text, db.Trans(legend_x + um(4.0), legend_y))
        label.size = text_size
        top.shapes(layers["legend"]).insert(label)
        legend_y -= step

    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, style) in enumerate(STYLES.items(), 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = style["fill"]
        properties.frame_color = style["frame"]
        properties.dither_pattern = style["dither"]
        properties.width = style["width"]
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(*(value * layout.dbu for value in die)).enlarged(1.0, 1.0)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0, target, False)
    print(f"{len(design['cells'])} cells, {len(design['macros'])} macros, {len(trunk_nets)} trunk nets, "
          f"{len(buffers)} trunk buffers, {len(gates)} gates, {len(regions)} regions drawn to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, RuntimeError) as error:
        print(f"FLOORPLAN PICTURE ERROR: {error}")
        sys.exit(2)
