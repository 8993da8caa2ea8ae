#!/usr/bin/env python3
# ============================================================================
# spare_map.py : spare cell map of a layout, with flop clocks
# ============================================================================
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import design_counts
from check_layout import LEF_FILES, read_def, read_lef, unescape

LIBRARY      = "_ASAP7_75t_L"
ROLES        = [("inv0", "INVx2"), ("inv1", "INVx2"), ("nand0", "NAND2x1"), ("nand1", "NAND2x1"),
                ("nor0", "NOR2x1"), ("nor1", "NOR2x1"), ("aoi", "AOI22x1"), ("xor", "XOR2x1"),
                ("fa", "FAx1"), ("buf", "BUFx4"), ("flop", "SDFHx1"), ("tie", "TIELOx1")]
ROLE_ORDER   = [role for role, _ in ROLES]
SPARE_NAME   = re.compile(rf"^spare_([A-Z]+\d*)_(\d+)_({'|'.join(ROLE_ORDER)})$")
COLUMNS      = ["region", "instance", "type", "clock", "x", "y", "orient"]

# Clock labels by port; the gates' labels follow the design's engine count
PORT_CLOCKS  = {"core_clk": "ungated", "rx_clk": "rx_clk", "tx_clk": "tx_clk", "axi_clk": "axi_clk"}


def clock_labels(engines):
    gates = design_counts.gate_clocks(engines)
    return gates, sorted(gates.values()) + sorted(PORT_CLOCKS.values())


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def lef_paths(platform):
    return [f"{platform}/{path}" for path in LEF_FILES]


class Layout:
    """Placed cells and nets of a DEF, with names unescaped."""

    def __init__(self, def_path, directions, gate_clocks):
        # The reader passes over a missing section, so a cut file is caught here.
        with open(def_path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(def_path) - 100))
            if b"END DESIGN" not in handle.read():
                raise InputError(f"{def_path} has no END DESIGN line, so it is incomplete")
        design = read_def(def_path)
        if not design["components"] or not design["nets"]:
            raise InputError(f"{def_path} has no components or no nets")
        self.die = design["die"]
        self.gate_clocks = gate_clocks
        self.components = {unescape(name): value for name, value in design["components"].items()}
        self.nets = {}
        self.pin_nets = {}
        self.ports = defaultdict(list)
        self.drivers = defaultdict(list)
        for net, (connections, _) in design["nets"].items():
            net = unescape(net)
            pins = [(owner if owner == "PIN" else unescape(owner), pin) for owner, pin in connections]
            self.nets[net] = pins
            for owner, pin in pins:
                if owner == "PIN":
                    self.ports[net].append(unescape(pin))
                    continue
                self.pin_nets[(owner, pin)] = net
                master = self.components.get(owner, (None,))[0]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net].append((owner, pin))
        self.directions = directions

    def spares(self):
        cells = []
        for name, component in self.components.items():
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                cells.append((name, component, match.groups() if match else None))
        return cells

    def trace_clock(self, flop):
        # Back from the CLK pin through buffers and inverters to a clock
        # gate's GCLK or a clock port. Returns (label, what was reached).
        net = self.pin_nets.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None, "an open pin"
            if self.ports.get(net):
                port = self.ports[net][0]
                return PORT_CLOCKS.get(port), f"port {port}"
            if len(self.drivers[net]) != 1:
                return None, f"net {net} with {len(self.drivers[net])} drivers"
            cell, pin = self.drivers[net][0]
            master = self.components[cell][0]
            if master.startswith("ICG") and pin == "GCLK":
                return self.gate_clocks.get(cell), f"gate {cell}"
            if not (master.startswith(("BUF", "INV")) and pin == "Y"):
                return None, f"{cell} ({master}) pin {pin}"
            net = self.pin_nets.get((cell, "A"))
        return None, "a buffer loop"


def sort_key(regions, region, cluster, role):
    return (regions.index(region), int(cluster), ROLE_ORDER.index(role))


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the spare cell map of a layout.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="the final layout", help="layout and commit named in the heading")
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    parser.add_argument("--regions", required=True, help="regions file of the layout")
    parser.add_argument("--used", help="ECO list of a metal change: adds a column with the use of each spare")
    args = parser.parse_args()

    uses = {}
    if args.used:
        with open(args.used, newline="") as handle:
            if not handle.readline().startswith("#"):
                raise InputError(f"{args.used} does not begin with its comment line")
            for row in csv.DictReader(handle):
                if row["kind"] == "spare":
                    uses.setdefault(row["cell"], row["function"])
        if not uses:
            raise InputError(f"{args.used} lists no spare")

    engines = design_counts.engines(args.design)
    regions = list(design_counts.read_regions(args.regions))
    faults = design_counts.region_faults(regions, engines)
    if faults:
        raise InputError("; ".join(faults))
    _, directions, _ = read_lef(lef_paths(args.platform))
    layout = Layout(args.def_file, directions, clock_labels(engines)[0])

    rows = []
    for name, (master, x, y, orient, _), parts in layout.spares():
        if parts is None:
            raise InputError(f"spare cell {name} does not follow spare_<region>_<cluster>_<role>")
        region, cluster, role = parts
        if region not in regions:
            raise InputError(f"spare cell {name} is in region {region}, which the design does not have")
        if x is None:
            raise InputError(f"spare cell {name} is not placed")
        clock = ""
        if role == "flop":
            clock, reached = layout.trace_clock(name)
            if clock is None:
                raise InputError(f"the clock of {name} traces to {reached}, which is no known clock")
        row = [region, name, master, clock, f"{x:.3f}", f"{y:.3f}", orient]
        if args.used:
            row.append(uses.pop(name, ""))
        rows.append((sort_key(regions, region, cluster, role), row))
    if not rows:
        raise InputError(f"{args.def_file} holds no spare cells")
    rows.sort()
    if uses:
        raise InputError(f"the ECO list uses {', '.join(sorted(uses))}, which the DEF does not hold")

    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by flow/spare_map.py from {os.path.basename(args.def_file)} of {args.source}, do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS + (["used"] if args.used else []))
        writer.writerows(row for _, row in rows)
    clusters = {(row[0], row[1].rsplit("_", 1)[0]) for _, row in rows}
    used = f", {sum(1 for _, row in rows if args.used and row[-1])} of them used" if args.used else ""
    print(f"{len(rows)} spare cells in {len(clusters)} clusters{used} written to {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SPARE MAP ERROR: {error}")
        sys.exit(2)
