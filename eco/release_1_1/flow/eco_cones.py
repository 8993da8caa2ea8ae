#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers, as a patch
# ============================================================================
"""Writes the cells and connections that a functional ECO adds to a routed
database, as Tcl data for flow/eco_function.tcl.

The cones start at the data pins of the named registers in the new netlist
and end at registers, macros, named cells of the RTL (clock gates and reset
bypasses) and input ports, which the database holds under the same names.
New registers come along whole; their clock pins are left to the layout
script, which gives them a leaf of their region's tree.
"""

import argparse
import fnmatch
import re
import sys

# ----------------------------------------------------------------------------
# Netlist and pin directions
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    body = text[text.index(");") + 2:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "endmodule"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(pins) if net})
    return ports, cells


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
GENERATED = re.compile(r"^_\d+_$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the patched RTL")
    parser.add_argument("output", help="Tcl data for the layout script")
    parser.add_argument("--registers", required=True, help="patterns of the changed and new registers")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    ports, cells = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF view of {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)

    patterns = arguments.registers.split()
    roots = sorted(name for name, (master, _) in cells.items()
                   if SEQUENTIAL.match(master) and master.startswith("DFF")
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if not roots:
        sys.exit("eco_cones: no register matches " + arguments.registers)

    # Gates of the cones, from the data pins back to the boundary
    cone = set()
    boundary = {}
    pending = [cells[root][1]["D"] for root in roots]
    while pending:
        net = pending.pop()
        if net in boundary:
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        if driver == "port":
            boundary[net] = ("port", pin)
            continue
        master = cells[driver][0]
        if SEQUENTIAL.match(master) or not GENERATED.match(driver):
            boundary[net] = ("inst", driver, pin)
            continue
        if driver in cone:
            continue
        cone.add(driver)
        for input_pin, input_net in cells[driver][1].items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    # Nets driven inside the cone or by a new register are new; the others
    # are found in the database through their drivers.
    new_nets = set()
    for gate in cone:
        master, pins = cells[gate]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                new_nets.add(net)

    def reference(net):
        if net in new_nets:
            return "new " + arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        kind = boundary.get(net)
        if kind is None:
            sys.exit(f"eco_cones: net {net} is neither new nor on the boundary")
        if kind[0] == "port":
            return f"port {{{kind[1]}}}"
        return f"inst {{{kind[1]}}} {kind[2]}"

    with open(arguments.output, "w") as out:
        out.write("# Generated by flow/eco_cones.py from the patched netlist; do not edit\n")
        out.write(f"# {len(roots)} registers, {len(cone)} gates, {len(boundary)} boundary nets\n")
        out.write("set eco_registers {\n")
        for root in roots:
            master, pins = cells[root]
            clock = drivers.get(pins["CLK"])
            clock_ref = f"port {{{clock[1]}}}" if clock[0] == "port" else f"inst {{{clock[0]}}} {clock[1]}"
            out.write(f"  {{{{{root}}} {master} {{{reference(pins['D'])}}} {{{clock_ref}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate in sorted(cone, key=lambda name: int(name.strip("_"))):
            master, pins = cells[gate]
            connections = " ".join(f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{arguments.prefix}{gate.strip('_')} {master} {{{connections}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(roots)} registers, {len(cone)} gates, {len(boundary)} boundary nets")
    kinds = {}
    for net, kind in boundary.items():
        key = kind[0] if kind[0] == "port" else cells[kind[1]][0].split("_")[0]
        kinds[key] = kinds.get(key, 0) + 1
    print("eco_cones: boundary by kind " + ", ".join(f"{key} {count}" for key, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
