#!/usr/bin/env python3
# ============================================================================
# pin_table.py : port table by edge from the final DEF
# ============================================================================
import argparse
import os
import re
import sys

EDGES = ["south", "west", "notch_south", "notch_west"]
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
PIN_NAME = re.compile(r"^- (\S+) \+ NET (\S+)(.*)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")
PLACEMENT_BLOCKAGE = re.compile(r"^- PLACEMENT (?:\+ \S+ )*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")

# Notch pins stand 0.1 um off the blockage, so an edge reaches 0.2 um.
EDGE_REACH = 0.2


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
# Pin shape corner (a, b) turned by the pin's orientation
TURNS = {"N": lambda a, b: (a, b), "W": lambda a, b: (-b, a), "S": lambda a, b: (-a, -b),
         "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FE": lambda a, b: (-b, -a),
         "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a)}


def place_rect(rect, x, y, orient):
    points = [TURNS[orient](a, b) for a, b in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = [x + a for a, _ in points], [y + b for _, b in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    units = die = None
    pins, blockages = [], []
    section = None
    pin = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if section is None:
                if UNITS.match(line):
                    units = int(UNITS.match(line).group(1))
                elif DIEAREA.match(line):
                    die = tuple(int(value) for value in DIEAREA.match(line).groups())
                elif line.startswith("DIEAREA"):
                    raise DefError(f"{where}: the die area is not one rectangle: {line}")
                elif re.match(r"^PINS \d+ ;$", line):
                    section = "PINS"
                    declared = int(line.split()[1])
                elif re.match(r"^BLOCKAGES \d+ ;$", line):
                    section = "BLOCKAGES"
                continue

            if section == "PINS":
                if line == "END PINS":
                    if pin:
                        raise DefError(f"{where}: pin {pin['name']} has no end")
                    if len(pins) != declared:
                        raise DefError(f"{where}: {len(pins)} pins read, the DEF declares {declared}")
                    section = None
                elif PIN_NAME.match(line):
                    if pin:
                        raise DefError(f"{where}: pin {pin['name']} has no end")
                    name, _, rest = PIN_NAME.match(line).groups()
                    pin = {"name": name, "power": "USE POWER" in rest or "USE GROUND" in rest, "rects": []}
                    if rest.endswith(";"):
                        raise DefError(f"{where}: pin {name} has no shape or place")
                elif pin and PIN_LAYER.match(line):
                    layer, *rect = PIN_LAYER.match(line).groups()
                    pin["rects"].append((layer, tuple(int(value) for value in rect)))
                elif pin and PIN_PLACE.match(line):
                    _, x, y, orient = PIN_PLACE.match(line).groups()
                    pin["place"] = (int(x), int(y), orient)
                    pins.append(pin)
                    pin = None
                elif pin and line == "+ PORT":
                    pass
                else:
                    raise DefError(f"{where}: line not understood in PINS: {line}")
            elif section == "BLOCKAGES":
                if line == "END BLOCKAGES":
                    break
                if PLACEMENT_BLOCKAGE.match(line):
                    blockages.append(tuple(int(value) for value in PLACEMENT_BLOCKAGE.match(line).groups()))
                elif not line.startswith("- LAYER "):
                    raise DefError(f"{where}: line not understood in BLOCKAGES: {line}")

    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA line")
    if not pins:
        raise DefError(f"{path}: no PINS section")
    if len(blockages) != 1:
        raise DefError(f"{path}: {len(blockages)} placement blockages, expected one (the notch)")
    scale = lambda box: tuple(value / units for value in box)
    return scale(die), scale(blockages[0]), pins, units


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
def edge_lines(die, notch):
    # Each edge as (axis along it, fixed coordinate, start, end, side of the
    # core): the notch edges face outward from the L into the notch.
    x0, y0, x1, y1 = die
    nx, ny = notch[0], notch[1]
    return {"south": ("x", y0, x0, x1, +1), "west": ("y", x0, y0, y1, +1),
            "notch_south": ("x", ny, nx, x1, -1), "notch_west": ("y", nx, ny, y1, -1)}


def edges_of(box, lines):
    found = []
    for edge, (axis, fixed, start, end, side) in lines.items():
        low, high = (box[1], box[3]) if axis == "x" else (box[0], box[2])
        centre = (box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2
        gap = low - fixed if side > 0 else fixed - high
        if -1e-6 <= gap <= EDGE_REACH and start <= centre <= end:
            found.append((edge, centre - start))
    return found


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def group_rows(placed):
    # Bits of a bus that follow one another along an edge, each index one
    # more or one less than the last, make one row.
    rows = []
    for edge in EDGES:
        previous = None
        for name, _, position, layer in sorted((item for item in placed if item[1] == edge), key=lambda item: item[2]):
            bit = BIT.match(name)
            if bit and previous and previous["base"] == bit.group(1) and previous["layer"] == layer:
                step = int(bit.group(2)) - previous["bits"][-1]
                if abs(step) == 1 and previous["step"] in (0, step):
                    previous.update(step=step, last=position)
                    previous["bits"].append(int(bit.group(2)))
                    continue
            previous = {"edge": edge, "base": bit.group(1) if bit else name, "layer": layer,
                        "bits": [int(bit.group(2))] if bit else [], "step": 0, "first": position, "last": position}
            rows.append(previous)
            if not bit:
                previous = None
    return rows


def rst_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    for row in [header] + rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if row is header:
            lines.append("   " + rule)
    lines += ["   " + rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the port table of a DEF by edge.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source", default="the final layout", help="layout and commit named in the heading")
    parser.add_argument("--command", default="make doc-pins", help="command named in the heading")
    args = parser.parse_args()

    die, notch, pins, units = read_def(args.def_file)
    if abs(notch[2] - die[2]) > 1e-6 or abs(notch[3] - die[3]) > 1e-6:
        raise DefError(f"the placement blockage {notch} is not at the northeast corner of the die")
    lines = edge_lines(die, notch)

    placed, faults = [], []
    for pin in pins:
        if pin["power"]:
            continue
        if len(pin["rects"]) != 1:
            faults.append(f"pin {pin['name']} has {len(pin['rects'])} shapes, expected one")
            continue
        layer, rect = pin["rects"][0]
        box = tuple(value / units for value in place_rect(rect, *pin["place"]))
        edges = edges_of(box, lines)
        if len(edges) != 1:
            where = "no edge" if not edges else "the edges " + " and ".join(edge for edge, _ in edges)
            faults.append(f"pin {pin['name']} at ({box[0]:.3f}, {box[1]:.3f}) lies on {where}")
            continue
        placed.append((pin["name"], edges[0][0], edges[0][1], layer))
    if faults:
        for fault in faults:
            print(f"PIN TABLE ERROR: {fault}")
        return 1

    rows = []
    for row in group_rows(placed):
        if row["bits"]:
            name = f"{row['base']}[{row['bits'][0]}:{row['bits'][-1]}]" if len(row["bits"]) > 1 else \
                f"{row['base']}[{row['bits'][0]}]"
        else:
            name = row["base"]
        last = f"{row['last']:.3f}" if len(row["bits"]) > 1 else ""
        rows.append([name, max(len(row["bits"]), 1), row["edge"], f"{row['first']:.3f}", last, row["layer"]])

    point = lambda axis, fixed, along: f"({along:.3f}, {fixed:.3f})" if axis == "x" else f"({fixed:.3f}, {along:.3f})"
    edge_rows = [[edge, point(axis, fixed, start), point(axis, fixed, end), f"{end - start:.3f}"]
                 for edge, (axis, fixed, start, end, _) in lines.items()]
    with open(args.output, "w") as out:
        out.write("..\n"
                  "   " + "=" * 75 + "\n"
                  f"   {os.path.basename(args.output.removesuffix('.new'))} : ports of the final layout by edge\n"
                  "   " + "=" * 75 + "\n\n"
                  f"   Generated by flow/pin_table.py ({args.command}) from 7_final.def of\n"
                  f"   {args.source}. Edits are lost when it is run again.\n\n")
        out.write(f"The pins below are those of {args.source}.\n\n")
        out.write("Pins are placed on the four edges below, each running from its west or south end.\n\n")
        out.write(rst_table("Pin edges", ["Edge", "From (um)", "To (um)", "Length (um)"], edge_rows))
        out.write("\nThe signal ports are listed by edge, with the centres of their first and last pins "
                  "measured from the start of the edge. The supply pins belong to the grid and are left out.\n\n")
        out.write(rst_table("Ports by edge", ["Port", "Bits", "Edge", "First (um)", "Last (um)", "Layer"], rows))
    print(f"{len(placed)} pins in {len(rows)} rows written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"PIN TABLE ERROR: {error}")
        sys.exit(2)
