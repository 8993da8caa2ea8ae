#!/usr/bin/env python3
# ============================================================================
# design_counts.py : engine, gate, macro, region and chain counts
# ============================================================================
import argparse
import json
import os
import re
import sys

# The top level's defaults when the design file gives no EC_ENGINES or cell
# define, and the module that each cell define selects
DEFAULT_ENGINES = 6
DEFAULT_TOP     = "jicin_ec"
CELL_DEFINES    = {"EC_CELL_320": "jicin_ec_320"}
SHARED_REGIONS  = ["HUB", "OUT", "REGS"]

# SRAM clock pins: the history RAM and both ports of the coefficient
# register file in every engine, and the reference buffer's RAM in the hub
ENGINE_MACROS          = 2
ENGINE_SRAM_CLOCK_PINS = 3
HUB_MACROS             = 1
HUB_SRAM_CLOCK_PINS    = 1


class DesignError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design file
# ----------------------------------------------------------------------------
def engines(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    value = design.get("defines", {}).get("EC_ENGINES", DEFAULT_ENGINES)
    try:
        count = int(value)
    except ValueError:
        raise DesignError(f"{design_file}: EC_ENGINES is '{value}', not a number")
    if not 1 <= count <= 6:
        raise DesignError(f"{design_file}: EC_ENGINES is {count}, outside 1 to 6")
    return count


def top(design_file):
    """The cell name of every view, whose module line the RTL selects."""
    with open(design_file) as handle:
        design = json.load(handle)
    name = design.get("top")
    defines = design.get("defines", {})
    cell = next((module for define, module in CELL_DEFINES.items() if define in defines), DEFAULT_TOP)
    if not re.fullmatch(r"[A-Za-z_]\w*", str(name)):
        raise DesignError(f"{design_file}: top '{name}' is not a module name")
    if name != cell:
        raise DesignError(f"{design_file}: top is {name}, but its defines select the module {cell}")
    sources = [path for path in design.get("files", []) if os.path.basename(path) == "jicin_ec.sv"]
    lines = [line for path in sources for line in open(path) if re.match(rf"module\s+{name}\b", line)]
    if len(lines) != 1:
        raise DesignError(f"{design_file}: {len(lines)} literal module lines of {name} in the top file, not 1")
    return name


def gate_names(count):
    """Regional clock gates in enable bit order."""
    return ["u_gate_iface.u_icg", "u_gate_hub.u_icg"] + [f"g_engine[{engine}].u_gate.u_icg" for engine in range(count)]


def branches(count):
    return ["iface", "hub"] + [f"E{engine}" for engine in range(count)]


def gate_clocks(count):
    """Clock labels of the gate outputs, as the spare map writes them."""
    labels = {"u_gate_iface.u_icg": "iface", "u_gate_hub.u_icg": "hub"}
    labels.update({f"g_engine[{engine}].u_gate.u_icg": f"engine{engine}" for engine in range(count)})
    return labels


def macros(count):
    return ENGINE_MACROS * count + HUB_MACROS


def sram_clock_pins(count):
    return ENGINE_SRAM_CLOCK_PINS * count + HUB_SRAM_CLOCK_PINS


# ----------------------------------------------------------------------------
# Regions file
# ----------------------------------------------------------------------------
def read_regions(path):
    """Boxes of each region in fractions of the outline, in file order."""
    regions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words or words[0] != "box":
                continue
            if len(words) != 6:
                raise DesignError(f"{path}:{number}: box line without four corners")
            regions.setdefault(words[1], []).append(tuple(float(value) for value in words[2:6]))
    if not regions:
        raise DesignError(f"{path} holds no region")
    return regions


def expected_regions(count):
    return [f"E{engine}" for engine in range(count)] + SHARED_REGIONS


def region_faults(regions, count):
    """Differences between the regions of a file and those of the design."""
    faults = []
    expected = expected_regions(count)
    for name in expected:
        if name not in regions:
            faults.append(f"region {name} of the design is not in the regions file")
    for name in regions:
        if name not in expected:
            faults.append(f"region {name} of the regions file is not one of the design's {len(expected)}")
    return faults


def region_boxes(regions, die, units=1000):
    """Boxes in microns, snapped to sites and rows as the regions stage does."""
    x0, y0, x1, y1 = die
    site, row = 0.054, 0.270
    snap = lambda value, step: round(round(value / step) * step * units) / units
    boxes = {}
    for name, fractions in regions.items():
        boxes[name] = [(x0 + snap(fx0 * (x1 - x0), site), y0 + snap(fy0 * (y1 - y0), row),
                        x0 + snap(fx1 * (x1 - x0), site), y0 + snap(fy1 * (y1 - y0), row))
                       for fx0, fy0, fx1, fy1 in fractions]
    return boxes


def region_at(boxes, x, y):
    for name, shapes in boxes.items():
        for bx0, by0, bx1, by1 in shapes:
            if bx0 <= x <= bx1 and by0 <= y <= by1:
                return name
    return None


# ----------------------------------------------------------------------------
# Scan chain plan
# ----------------------------------------------------------------------------
def chain_plan(text):
    plan = []
    for item in text.split():
        match = re.fullmatch(r"(\w+):(\d+)", item)
        if not match:
            raise DesignError(f"chain plan item '{item}' is not CLOCK:COUNT")
        plan.append((match.group(1), int(match.group(2))))
    if not plan:
        raise DesignError("the chain plan is empty")
    return plan


def main():
    parser = argparse.ArgumentParser(description="Print the counts that the own checks expect of a design.")
    parser.add_argument("design_file")
    parser.add_argument("--regions", help="regions file, checked against the engine count")
    parser.add_argument("--chains", help="chain plan as CLOCK:COUNT items")
    parser.add_argument("--value", choices=["engines", "gates", "macros", "defines", "top"],
                        help="print one value alone, for make")
    args = parser.parse_args()

    count = engines(args.design_file)
    if args.value == "top":
        print(top(args.design_file))
        return 0
    if args.value == "defines":
        with open(args.design_file) as handle:
            defines = json.load(handle).get("defines", {})
        print(" ".join(f"{name}={value}" for name, value in defines.items()))
        return 0
    if args.value:
        print({"engines": count, "gates": count + 2, "macros": macros(count)}[args.value])
        return 0

    print(f"engines {count} gates {count + 2} macros {macros(count)} sram_clock_pins {sram_clock_pins(count)}")
    status = 0
    if args.regions:
        regions = read_regions(args.regions)
        print(f"regions {len(regions)}: {' '.join(regions)}")
        for fault in region_faults(regions, count):
            print(f"FAIL: {fault}")
            status = 1
    if args.chains:
        plan = chain_plan(args.chains)
        print(f"chains {sum(number for _, number in plan)}: {args.chains}")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DesignError, OSError, ValueError) as error:
        print(f"DESIGN COUNTS ERROR: {error}")
        sys.exit(2)
