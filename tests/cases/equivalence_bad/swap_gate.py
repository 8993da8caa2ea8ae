#!/usr/bin/env python3
# ============================================================================
# swap_gate.py : turns one AND2 of a netlist into an OR2
# ============================================================================
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Instances with their cell and pin nets
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", match.group(3)))
    instances.append((match.group(1), match.group(2), {pin: net.strip() for pin, net in pins.items()}, match))

loads = {}
for cell, name, pins, _ in instances:
    for pin, net in pins.items():
        if pin not in ("Y", "Q", "QN"):
            loads.setdefault(net, []).append((cell, name, pin))

by_name = {name: pins for _, name, pins, _ in instances}

outputs = set()
for names in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
    high, low, port = names
    if high:
        outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
    else:
        outputs.add(port)


def port_of(net, depth=0):
    """The output port that a register's output reaches through buffers and
    inverters, the scan chain aside."""
    if net in outputs:
        return net
    if depth > 8:
        return None
    for cell, name, pin in loads.get(net, []):
        if pin != "SI" and cell.startswith(("BUF", "INV", "HB")):
            port = port_of(by_name[name].get("Y"), depth + 1)
            if port:
                return port
    return None


# The gate taken is the first AND2 whose output is the D pin of one register
# that drives an output port. The difference then shows at that port, which
# the check names, and stays away from the residual port, whose free-running
# ready register makes the check's diagnosis list res_data first.
chosen = None
for cell, name, pins, match in instances:
    if not cell.startswith("AND2"):
        continue
    users = loads.get(pins.get("Y"), [])
    if len(users) != 1 or users[0][2] != "D":
        continue
    register = by_name[users[0][1]]
    port = port_of(register.get("QN") or register.get("Q"))
    if port and not port.startswith("res_"):
        chosen = (cell, name, port, match)
        break
if chosen is None:
    sys.exit("no AND2 cell that drives a register at an output port in " + source)

cell, name, port, match = chosen
start = match.start(1)
swapped = text[:start] + "OR2" + text[start + 4:]
open(target, "w").write(swapped)

# The instance and the port go to standard output, for the test to look for.
print(name.lstrip("\\"), port)
