#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cells of a layout against the spare map
# ============================================================================
import argparse
import csv
import sys
from collections import Counter, defaultdict

import design_counts
from check_layout import read_lef, unescape
from spare_map import COLUMNS, LIBRARY, ROLES, SPARE_NAME, InputError, Layout, clock_labels, lef_paths

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_map(path):
    rows = {}
    with open(path, newline="") as handle:
        if not handle.readline().startswith("#"):
            raise InputError(f"{path} does not begin with its comment line")
        reader = csv.DictReader(handle)
        if reader.fieldnames not in (COLUMNS, COLUMNS + ["used"]):
            raise InputError(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
        for row in reader:
            if row["instance"] in rows:
                fail(f"map lists {row['instance']} twice")
            rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path} lists no spare cells")
    return rows


def read_used(path):
    """Connections of a metal change, as the mapping listed them: spare pins
    taken off their tie net, and pins of other cells moved onto one."""
    spare_pins, moved_pins = {}, {}
    with open(path, newline="") as handle:
        if not handle.readline().startswith("#"):
            raise InputError(f"{path} does not begin with its comment line")
        for row in csv.DictReader(handle):
            pins = spare_pins if row["kind"] == "spare" else moved_pins
            if row["kind"] not in ("spare", "moved") or not row["new_net"]:
                raise InputError(f"{path} has a row that is no spare or moved connection: {row}")
            pins[(row["cell"], row["pin"])] = row["new_net"]
    if not spare_pins:
        raise InputError(f"{path} lists no spare connection")
    return spare_pins, moved_pins


def read_chains(path):
    members = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            members[unescape(words[2])] = words[0]
    if not members:
        raise InputError(f"{path} holds no chain")
    return members


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_map(spares, table):
    for name, row in table.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != row["region"]:
            fail(f"map row {name} is not a spare cell of region {row['region']}")
    for name in sorted(set(table) - set(spares)):
        fail(f"{name} of the map is not in the DEF")
    for name in sorted(set(spares) - set(table)):
        fail(f"{name} is in the DEF but not in the map")
    for name in sorted(set(table) & set(spares)):
        master, x, y, orient, status = spares[name]
        row = table[name]
        if master != row["type"]:
            fail(f"{name} is {master} in the DEF and {row['type']} in the map")
        if status != "FIXED":
            fail(f"{name} is {status}, not FIXED")
        placed = (f"{x:.3f}", f"{y:.3f}", orient) if x is not None else ("-", "-", "-")
        mapped = (row["x"], row["y"], row["orient"])
        if placed != mapped:
            fail(f"{name} is at ({placed[0]}, {placed[1]}) {placed[2]} in the DEF "
                 f"and at ({mapped[0]}, {mapped[1]}) {mapped[2]} in the map")


def check_clusters(spares, sizes, regions):
    clusters = defaultdict(dict)
    for name, (master, *_) in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"spare cell {name} does not follow spare_<region>_<cluster>_<role>")
            continue
        region, cluster, role = match.groups()
        if region not in regions:
            fail(f"{name} is in region {region}, which is not planned to hold spares")
        if master not in sizes:
            fail(f"{name} is {master}, which no LEF holds")
        clusters[(region, int(cluster))][role] = (name, master)

    for (region, cluster), cells in sorted(clusters.items()):
        for role, cell in ROLES:
            if role not in cells:
                fail(f"cluster spare_{region}_{cluster} has no {role}")
                continue
            name, master = cells[role]
            if master == cell + LIBRARY:
                continue
            if master.startswith(cell + "_"):
                fail(f"{name} is {master}, not LVT")
            else:
                fail(f"{name} is {master}, not {cell}{LIBRARY}")

    for region in regions:
        numbers = sorted(cluster for key, cluster in clusters if key == region)
        if len(numbers) < 2:
            fail(f"region {region} has {len(numbers)} spare clusters, fewer than 2")
        elif numbers != list(range(len(numbers))):
            fail(f"region {region} numbers its spare clusters {numbers}, not from 0 without gaps")
    return clusters


def check_ties(layout, clusters, used=({}, {})):
    spare_pins, moved_pins = used
    directions = layout.directions
    for (region, cluster), cells in sorted(clusters.items()):
        tie_net = f"spare_{region}_{cluster}_low"
        members = {name: role for role, (name, _) in cells.items()}
        tie_name, tie_master = cells.get("tie", (None, None))
        tie_pins = [pin for pin, direction in directions.get(tie_master, {}).items() if direction == "OUTPUT"]

        # Tie net
        if tie_net not in layout.nets:
            fail(f"cluster spare_{region}_{cluster} has no net {tie_net}")
        else:
            drivers = layout.drivers[tie_net]
            if tie_name is None or drivers != [(tie_name, pin) for pin in tie_pins]:
                named = ", ".join(f"{owner} {pin}" for owner, pin in drivers) or "nothing"
                fail(f"{tie_net} is driven by {named}, not by the tie cell of its cluster alone")
            for owner, pin in layout.nets[tie_net]:
                role = members.get(owner)
                master = cells[role][1] if role else None
                if owner == tie_name or (role and directions.get(master, {}).get(pin) == "INPUT"
                                         and (role, pin) != ("flop", "CLK")):
                    continue
                if moved_pins.get((owner, pin)) == tie_net:
                    continue
                fail(f"{tie_net} also connects {owner} {pin}")

        # Pins of every cell
        for role, (name, master) in sorted(cells.items()):
            for pin, direction in sorted(directions.get(master, {}).items()):
                net = layout.pin_nets.get((name, pin))
                if (name, pin) in spare_pins:
                    if net != spare_pins[(name, pin)]:
                        fail(f"used spare {name} {pin} is on {'net ' + net if net else 'no net'}, "
                             f"not on {spare_pins[(name, pin)]} as the ECO list says")
                    continue
                if direction == "INPUT" and (role, pin) != ("flop", "CLK") and net != tie_net:
                    if (role, pin) == ("flop", "SI") and net:
                        fail(f"spare flop {name} is on a scan chain: SI is on net {net}")
                    else:
                        fail(f"{name} {pin} is on {'net ' + net if net else 'no net'}, not on {tie_net}")
                elif direction == "OUTPUT" and role != "tie" and net:
                    others = [f"{owner} {other}" for owner, other in layout.nets[net] if (owner, other) != (name, pin)]
                    if others:
                        fail(f"{name} {pin} drives net {net}, which reaches {others[0]}")


def check_clocks(layout, spares, table, clocks):
    traced = {}
    for name in sorted(spares):
        match = SPARE_NAME.match(name)
        if not match or match.group(3) != "flop":
            if name in table and table[name]["clock"]:
                fail(f"map names clock {table[name]['clock']} for {name}, which is no flop")
            continue
        label, reached = layout.trace_clock(name)
        traced[name] = label or "unknown"
        if name not in table:
            continue
        planned = table[name]["clock"]
        if planned not in clocks:
            fail(f"map names clock '{planned}' for {name}, which is no clock of the design")
        elif label != planned:
            fail(f"spare flop {name} is clocked from {reached} ({label or 'no known clock'}), not from {planned}")
    return traced


def region_flops(layout, sizes, regions):
    """Clock labels of the design's flops by the region that holds each one's centre."""
    boxes = design_counts.region_boxes(regions, layout.die)
    flops = defaultdict(Counter)
    for name, (master, x, y, _, _) in layout.components.items():
        if name.startswith("spare_") or x is None or master.startswith("ICG") or master not in sizes:
            continue
        if "CLK" not in layout.directions.get(master, {}):
            continue
        width, height = sizes[master]
        region = design_counts.region_at(boxes, x + width / 2, y + height / 2)
        if region is None:
            continue
        label, reached = layout.trace_clock(name)
        if label is None:
            fail(f"flop {name} in {region} is clocked from {reached}, no known clock")
            continue
        flops[region][label] += 1
    return flops


def check_coverage(flops, spares, traced, least, waivers):
    # A region needs a spare flop on every clock that serves at least the
    # given number of its flops, so that a metal-only fix there finds one.
    spare_clocks = defaultdict(set)
    for name, label in traced.items():
        spare_clocks[SPARE_NAME.match(name).group(1)].add(label)
    used = set()
    for region, counts in sorted(flops.items()):
        for label, count in sorted(counts.items()):
            if count < least or label in spare_clocks[region]:
                continue
            if (region, label) in waivers:
                used.add((region, label))
                print(f"WAIVED: region {region} holds {count} flops on {label} and no spare flop on that clock")
                continue
            fail(f"region {region} holds {count} flops on {label} and no spare flop on that clock")
    for region, label in sorted(set(waivers) - used):
        fail(f"waiver {region}:{label} matches no region short of a spare flop")


def check_moved(layout, spares, used):
    spare_pins, moved_pins = used
    for name, pin in sorted(set(spare_pins) | set(moved_pins)):
        if name.startswith("spare_") != ((name, pin) in spare_pins):
            fail(f"ECO list row {name} {pin} is filed as {'a spare' if (name, pin) in spare_pins else 'a moved pin'}")
        if (name, pin) in spare_pins and name not in spares:
            fail(f"ECO list names spare {name}, which is not in the DEF")
    for (name, pin), net in sorted(moved_pins.items()):
        found = layout.pin_nets.get((name, pin))
        if found != net:
            fail(f"moved pin {name} {pin} is on {'net ' + found if found else 'no net'}, not on {net} as the ECO list says")
    print(f"ECO list: {len({name for name, _ in spare_pins})} spares used with {len(spare_pins)} pins, "
          f"{len(moved_pins)} pins of other cells moved")


def check_marks(table, used):
    # A map marked with the spares of a metal change must name exactly those
    # that the ECO list connects.
    marked = {name for name, row in table.items() if row.get("used")}
    listed = {name for name, _ in used[0]}
    for name in sorted(marked - listed):
        fail(f"map marks {name} as used, but the ECO list does not connect it")
    for name in sorted(listed - marked):
        fail(f"ECO list connects {name}, but the map does not mark it as used")


def check_chain_file(spares, path):
    members = read_chains(path)
    for name in sorted(spares):
        if name in members:
            fail(f"spare cell {name} is on chain {members[name]} of the chain file")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def summary(spares, clusters, traced, sizes, regions, design_flops, least):
    print(f"{'region':<8}{'clusters':>9}{'cells':>7}   spare flops by clock")
    for region in regions + sorted({region for region, _ in clusters} - set(regions)):
        region_clusters = [cells for (name, _), cells in clusters.items() if name == region]
        cell_count = sum(len(cells) for cells in region_clusters)
        flops = Counter(traced[cells["flop"][0]] for cells in region_clusters if "flop" in cells)
        by_clock = ", ".join(f"{clock} {number}" for clock, number in sorted(flops.items()))
        print(f"{region:<8}{len(region_clusters):>9}{cell_count:>7}   {by_clock or '-'}")
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in spares.values() if master in sizes)
    print(f"total   {len(clusters)} clusters, {len(spares)} cells, {area:.3f} um2")
    print(f"{'region':<8}design flops by clock (a spare flop needed from {least})")
    for region in regions:
        counts = design_flops.get(region, {})
        print(f"{region:<8}" + (", ".join(f"{clock} {number}" for clock, number in sorted(counts.items())) or "-"))


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare map.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--map", required=True, help="spare map written by spare_map.py")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--chains", help="scan chain file, as chain, clock and instance per line")
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    parser.add_argument("--regions", required=True, help="regions file; every region must hold spare clusters")
    parser.add_argument("--least-flops", type=int, default=8,
                        help="flops of a clock in a region from which it needs a spare flop on that clock")
    parser.add_argument("--waive", nargs="*", default=[], help="REGION:CLOCK pairs excused from the rule above")
    parser.add_argument("--used", help="ECO list of a metal change, whose connections the spares must show")
    args = parser.parse_args()

    engines = design_counts.engines(args.design)
    region_shapes = design_counts.read_regions(args.regions)
    regions = list(region_shapes)
    gate_clocks, clocks = clock_labels(engines)
    waivers = set()
    for item in args.waive:
        region, _, label = item.partition(":")
        if region not in regions or label not in clocks:
            raise InputError(f"waiver '{item}' names no region and clock of the design")
        waivers.add((region, label))
    print(f"design: {engines} engines, {len(regions)} regions ({' '.join(regions)})")
    for fault in design_counts.region_faults(regions, engines):
        fail(fault)

    sizes, directions, _ = read_lef(lef_paths(args.platform))
    table = read_map(args.map)
    layout = Layout(args.def_file, directions, gate_clocks)
    spares = {name: component for name, component, _ in layout.spares()}

    check_map(spares, table)
    clusters = check_clusters(spares, sizes, regions)
    used = read_used(args.used) if args.used else ({}, {})
    check_ties(layout, clusters, used)
    if args.used:
        check_moved(layout, spares, used)
    if any("used" in row for row in table.values()):
        if not args.used:
            fail("the map is marked with used spares, but no ECO list was given")
        else:
            check_marks(table, used)
    traced = check_clocks(layout, spares, table, clocks)
    flops = region_flops(layout, sizes, region_shapes)
    check_coverage(flops, spares, {name: label for name, label in traced.items() if SPARE_NAME.match(name)},
                   args.least_flops, waivers)
    if args.chains:
        check_chain_file(spares, args.chains)
    summary(spares, clusters, traced, sizes, regions, flops, args.least_flops)

    if failures:
        print(f"SPARE CHECK FAILED: {len(failures)} faults")
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SPARE CHECK ERROR: {error}")
        sys.exit(2)
