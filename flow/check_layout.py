#!/usr/bin/env python3
# ============================================================================
# check_layout.py : placed layout against the floorplan and scan targets
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

import design_counts

LEF_FILES = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
             "lef/fakeram7_256x32.lef", "lef/fakeram7_64x28.lef", "lef/fakeregfile_32x46.lef"]
ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ROW_HEIGHT = 0.27

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    sizes, directions, blocks = {}, defaultdict(dict), set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions, blocks


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    section = lambda name: re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)

    design["rows"] = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
                      for x, y, count, step in re.findall(
                          r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    body = section("COMPONENTS")
    for entry in (body.group(1).split(";") if body else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orient, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    design["components"] = components

    pins = {}
    body = section("PINS")
    for entry in (body.group(1).split(";") if body else []):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins.setdefault(name.group(1), []).append(
                (int(place.group(1)) / scale, int(place.group(2)) / scale, layer.group(1) if layer else ""))
    design["pins"] = pins

    design["blockages"] = [tuple(int(value) / scale for value in box) for box in re.findall(
        r"-\s+PLACEMENT\s*(?:\+\s+\w+\s*)*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]

    specials = defaultdict(list)
    body = section("SPECIALNETS")
    for entry in (body.group(1).split(";") if body else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for layer, width, points in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?(?:\+\s+MASK\s+\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                entry):
            coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            xs, ys = [], []
            for x, y in coords:
                xs.append(xs[-1] if x == "*" else int(x) / scale)
                ys.append(ys[-1] if y == "*" else int(y) / scale)
            half = int(width) / scale / 2
            if len(xs) == 1:
                continue
            box = (min(xs), min(ys), max(xs), max(ys))
            if box[0] == box[2]:
                box = (box[0] - half, box[1], box[2] + half, box[3])
            else:
                box = (box[0], box[1] - half, box[2], box[3] + half)
            specials[name.group(1)].append((layer, box))
    design["specials"] = specials

    nets = {}
    body = section("NETS")
    for entry in (body.group(1).split(";") if body else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        # The connections come before the first property; route points follow.
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split(" + ")[0])
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry)
        nets[name.group(1)] = (connections, layers)
    design["nets"] = nets
    return design


def inside(box, area, margin=0.02):
    return (min(box[2], area[2]) - max(box[0], area[0]) > margin and
            min(box[3], area[3]) - max(box[1], area[1]) > margin)


def read_pin_order(path):
    order = []
    edge = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) == 3 and words[0] in ("south", "west", "notch_south", "notch_west"):
            edge = words[0]
            continue
        if edge is None:
            fail(f"pin order: {line} comes before any edge")
            continue
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if bus:
            base, msb, lsb = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = -1 if msb >= lsb else 1
            order += [(f"{base}[{bit}]", edge) for bit in range(msb, lsb + step, step)]
        else:
            order.append((line, edge))
    return order


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def component_box(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_notch(design, args):
    if len(design["blockages"]) != 1:
        fail(f"expected one placement blockage (the notch), found {len(design['blockages'])}")
        return None
    notch = design["blockages"][0]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if abs(notch[2] - x1) > 0.01 or abs(notch[3] - y1) > 0.01:
        fail(f"notch {notch} is not the northeast corner of the die")
    share_x, share_y = (notch[2] - notch[0]) / width, (notch[3] - notch[1]) / height
    print(f"notch: {share_x:.4f} of the width, {share_y:.4f} of the height; box aspect {width / height:.4f}")
    if abs(share_x - args.notch[0]) > 0.01:
        fail(f"notch takes {share_x:.3f} of the width, not {args.notch[0]}")

    # Notch height in whole rows, the count nearest its share
    die_rows = round(height / ROW_HEIGHT)
    notch_rows = (notch[3] - notch[1]) / ROW_HEIGHT
    nearest_rows = round(args.notch[1] * die_rows)
    if abs(notch_rows - nearest_rows) > 0.01:
        fail(f"notch is {notch_rows:.2f} of {die_rows} rows high, not {nearest_rows} ({args.notch[1]} of the height)")
    if abs(width / height - args.aspect) > 0.03:
        fail(f"box aspect {width / height:.3f}, not {args.aspect}")
    return notch


def l_area(design, notch):
    x0, y0, x1, y1 = design["die"]
    return (x1 - x0) * (y1 - y0) - (notch[2] - notch[0]) * (notch[3] - notch[1])


def check_utilization(floorplan, sizes, args):
    notch = check_notch(floorplan, args)
    if notch is None:
        return
    area = 0.0
    for name, component in floorplan["components"].items():
        if component[0].startswith("TAPCELL"):
            continue
        if component[0] not in sizes:
            fail(f"no LEF size for {component[0]}")
            continue
        width, height = sizes[component[0]]
        area += width * height
    utilization = 100.0 * area / l_area(floorplan, notch)
    print(f"utilization of the L at the floorplan: {utilization:.2f}% ({area:.1f} um2)")
    if abs(utilization - args.utilization) > args.tolerance:
        fail(f"utilization {utilization:.2f}% is outside {args.utilization} +- {args.tolerance}%")


def check_keep_out(design, sizes, notch):
    for name, component in design["components"].items():
        if component[4] == "UNPLACED":
            fail(f"cell {unescape(name)} is not placed")
        elif component[0] in sizes and inside(component_box(component, sizes), notch):
            fail(f"cell {unescape(name)} lies in the notch")
    for net, shapes in design["specials"].items():
        for layer, box in shapes:
            if inside(box, notch):
                fail(f"{net} wire on {layer} at {box} enters the notch")
                break
    for name, places in design["pins"].items():
        for x, y, _ in places:
            if notch[0] + 0.02 < x < notch[2] and notch[1] + 0.02 < y < notch[3]:
                fail(f"pin {unescape(name)} lies in the notch")
    for x, y, count, step in design["rows"]:
        if inside((x, y, x + count * step, y + ROW_HEIGHT), notch):
            fail(f"a row at y = {y} enters the notch")


def check_pins(design, order, notch):
    x0, y0, x1, y1 = design["die"]
    centroid = ((x1 - x0) * (x1 - x0) / 2 * (y1 - y0) - (notch[2] - notch[0]) * (notch[3] - notch[1]) * (notch[0] + notch[2]) / 2) \
        / l_area(design, notch)
    placed = {unescape(name): places for name, places in design["pins"].items()}
    tolerance = 1.0
    for port, edge in order:
        if port not in placed:
            fail(f"port {port} has no pin")
            continue
        x, y, _ = placed[port][0]
        on_edge = {
            "south": abs(y - y0) < tolerance and x0 <= x <= x1,
            "west": abs(x - x0) < tolerance and y0 <= y <= y1,
            "notch_south": abs(y - notch[1]) < tolerance and notch[0] <= x <= x1,
            "notch_west": abs(x - notch[0]) < tolerance and notch[1] <= y <= y1,
        }[edge]
        if not on_edge:
            fail(f"pin {port} at ({x:.3f}, {y:.3f}) is not on the {edge} edge")
    if "core_clk" in placed and abs(placed["core_clk"][0][0] - centroid) > 0.02 * (x1 - x0):
        fail(f"core_clk at x = {placed['core_clk'][0][0]:.2f} is not under the centroid of the L ({centroid:.2f})")
    named = {port for port, _ in order}
    for port in placed:
        if port not in named and port not in ("VDD", "VSS"):
            fail(f"pin {port} is not in the pin order")


def check_macros(design, blocks, sizes, args):
    macros = {name: component for name, component in design["components"].items() if component[0] in blocks}
    if len(macros) != args.macros:
        fail(f"{len(macros)} macros, expected {args.macros}")
    boxes = design_counts.region_boxes(args.regions, design["die"])
    for name, component in sorted(macros.items()):
        engine = re.match(r"^g_engine\[(\d+)\]\.", unescape(name))
        if not engine:
            continue
        box = component_box(component, sizes)
        region = design_counts.region_at(boxes, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if region != f"E{engine.group(1)}":
            fail(f"macro {unescape(name)} lies in {region or 'no region'}, not in E{engine.group(1)}")
    for name, component in macros.items():
        orient = ORIENT_NAMES.get(component[3], component[3])
        if orient not in ("R0", "MY"):
            fail(f"macro {unescape(name)} is {orient}, not R0 or MY")
        box = component_box(component, sizes)
        for net in ("VDD", "VSS"):
            straps = set()
            for layer, shape in design["specials"].get(net, []):
                crossing = min(shape[3], box[3]) - max(shape[1], box[1])
                if layer == "M5" and box[0] <= shape[0] and shape[2] <= box[2] and crossing >= 0.9 * (box[3] - box[1]):
                    straps.add(round(shape[0], 3))
            if len(straps) < 2:
                fail(f"macro {unescape(name)} has {len(straps)} {net} M5 straps across it, fewer than 2")


def check_layers(design, setup_path):
    for net, (connections, layers) in design["nets"].items():
        for layer in layers:
            if layer not in SIGNAL_LAYERS:
                fail(f"signal net {unescape(net)} is routed on {layer}")
                break
    for name, places in design["pins"].items():
        for _, _, layer in places:
            if name not in ("VDD", "VSS") and layer not in SIGNAL_LAYERS:
                fail(f"pin {unescape(name)} is on {layer}")
    setting = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", open(setup_path).read())
    if not setting:
        fail(f"{setup_path} sets no signal routing layers")
    elif setting.group(1) not in SIGNAL_LAYERS or setting.group(2) not in SIGNAL_LAYERS:
        fail(f"signal routing layers {setting.group(1)}-{setting.group(2)} leave M1-M7")


def check_chains(design, directions, args):
    expected = dict(item.split(":") for item in args.chains.split())
    components = design["components"]
    pin_nets = {}
    net_loads = defaultdict(list)
    net_ports = defaultdict(list)
    for net, (connections, _) in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                net_ports[net].append(pin)
            else:
                pin_nets[(owner, pin)] = net
                net_loads[net].append((owner, pin))

    def driver(net):
        for owner, pin in net_loads[net]:
            if directions.get(components[owner][0], {}).get(pin) == "OUTPUT":
                return owner
        return None

    # Repair and the input hold chains buffer links, so links are followed
    # through buffers and inverters, and through the AND with scan_en that
    # gates a scan input at its pin.
    # Repair may drive part of the scan_en tree from inverter pairs, so the
    # side input is traced to the port with an even count of inversions.
    def gated_by_scan_en(owner):
        side = pin_nets.get((owner, "B"))
        inverted = False
        for _ in range(32):
            if side is None:
                return False
            if any(unescape(port) == "scan_en" for port in net_ports[side]):
                return not inverted
            source = driver(side)
            if source is None or not components[source][0].startswith(("BUF", "HB", "INV")):
                return False
            inverted ^= components[source][0].startswith("INV")
            side = pin_nets.get((source, "A"))
        return False

    def scan_loads(net, depth=0):
        found = []
        for owner, pin in net_loads[net]:
            master = components[owner][0]
            if pin == "SI":
                found.append(owner)
            elif depth < 64 and master.startswith(("BUF", "HB", "INV")) and pin == "A":
                found += scan_loads(pin_nets.get((owner, "Y")), depth + 1)
            elif depth < 64 and master.startswith("AND2") and pin == "A" and gated_by_scan_en(owner):
                found += scan_loads(pin_nets.get((owner, "Y")), depth + 1)
        return found

    def clock_port(flop):
        net = pin_nets.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net_ports[net]:
                return unescape(net_ports[net][0])
            source = driver(net)
            if source is None:
                return None
            master = components[source][0]
            net = pin_nets.get((source, "CLK")) or pin_nets.get((source, "A"))
        return None

    # Spare flops are on no chain by design; the spare check covers them.
    scan_flops = {name for name, component in components.items()
                  if component[0].startswith("SDFH") and not unescape(name).startswith("spare_")}
    seen = set()
    counts = defaultdict(int)
    chain = 0
    while True:
        port = f"scan_in[{chain}]"
        start = [net for net, ports in net_ports.items() if any(unescape(p) == port for p in ports)]
        if not start:
            break
        net, members = start[0], []
        while True:
            flops = scan_loads(net)
            if len(flops) != 1:
                if len(flops) > 1:
                    fail(f"chain {chain} forks after {len(members)} flops")
                break
            flop = flops[0]
            if flop in seen:
                fail(f"chain {chain} loops at {unescape(flop)}")
                break
            members.append(flop)
            seen.add(flop)
            net = pin_nets.get((flop, "QN"))
        if not members:
            fail(f"chain {chain} is empty")
            chain += 1
            continue
        clocks = {clock_port(flop) for flop in members}
        if len(clocks) != 1:
            fail(f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
        clock = sorted(str(c) for c in clocks)[0]
        counts[clock] += 1
        if any(re.search(r"_rst_sync\.", unescape(flop)) for flop in members):
            fail(f"chain {chain} holds a reset synchronizer flop")
        ends = [unescape(flop) for flop in members[-1:]]
        if ends and re.search(r"\.meta_q", ends[0]):
            fail(f"chain {chain} ends on a synchronizer's first stage {ends[0]}")
        print(f"chain {chain}: {len(members)} flops on {clock}")
        chain += 1
    for clock, count in expected.items():
        if counts.get(clock, 0) != int(count):
            fail(f"{counts.get(clock, 0)} chains on {clock}, expected {count}")
    for clock in counts:
        if clock not in expected:
            fail(f"chains on {clock}, which has none planned")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")


def main():
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--setup", required=True, help="the flow's setup script, for its routing layers")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    parser.add_argument("--chains", required=True, help="clock:count pairs")
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    parser.add_argument("--regions", required=True, help="regions file of the layout")
    parser.add_argument("--macros", type=int, help="macro count of the flow settings, which must agree with the design")
    args = parser.parse_args()

    engines = design_counts.engines(args.design)
    if args.macros is not None and args.macros != design_counts.macros(engines):
        fail(f"the settings give {args.macros} macros, the design file {design_counts.macros(engines)}")
    args.macros = design_counts.macros(engines)
    design_counts.chain_plan(args.chains)
    args.regions = design_counts.read_regions(args.regions)
    print(f"design: {engines} engines, {args.macros} macros, {len(args.regions)} regions, chains {args.chains}")
    for fault in design_counts.region_faults(args.regions, engines):
        fail(fault)

    sizes, directions, blocks = read_lef([f"{args.platform}/{path}" for path in LEF_FILES])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    order = read_pin_order(args.pin_order)

    check_utilization(floorplan, sizes, args)
    notch = check_notch(placed, args)
    if notch is not None:
        check_keep_out(placed, sizes, notch)
        check_pins(placed, order, notch)
    check_macros(placed, blocks, sizes, args)
    check_layers(placed, args.setup)
    check_chains(placed, directions, args)

    if failures:
        print(f"LAYOUT CHECK FAILED: {len(failures)} faults")
        return 1
    print("LAYOUT CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"LAYOUT CHECK ERROR: {error}")
        sys.exit(2)
