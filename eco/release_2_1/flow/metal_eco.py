#!/usr/bin/env python3
# ============================================================================
# metal_eco.py : release 2.1 change mapped onto spare cells
# ============================================================================
import argparse
import csv
import glob
import gzip
import math
import os
import random
import re
import sys
from collections import Counter, defaultdict

from check_layout import read_lef
from spare_map import COLUMNS, InputError, Layout, lef_paths
from check_spares import read_map

LANES        = 2048
MASK         = (1 << LANES) - 1
OUTPUT_PINS  = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
LEAF_CELLS   = ("DFF", "SDF", "ICG", "DHL", "DLL", "fake")
WORD_BITS    = range(2, 12)
REG_ID       = 0x000
REG_RES_POWER = 0x00C

# Cells that each function takes, by spare role
SET_CELLS    = ["nand0", "nand1", "inv0"]


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
def read_functions(platform):
    functions = {}
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_[LS]*VT_TT_nldm_*.lib*"))
    paths = [path for path in paths if "FAKE" not in path]
    if not paths:
        raise InputError(f"no typical Liberty files under {platform}/lib/NLDM")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    """Combinational view of a layout: nets, their drivers and cell pins."""

    def __init__(self, layout, functions):
        self.layout = layout
        self.functions = functions
        self.pins = defaultdict(dict)
        for (owner, pin), net in layout.pin_nets.items():
            self.pins[owner][pin] = net
        self.driver = {}
        for net, drivers in layout.drivers.items():
            if len(drivers) > 1:
                raise EcoError(f"net {net} has {len(drivers)} drivers")
            self.driver[net] = drivers[0]

    def master(self, cell):
        return self.layout.components[cell][0]

    def location(self, cell):
        _, x, y, *_ = self.layout.components[cell]
        return (x, y)

    def is_gate(self, net):
        if net not in self.driver:
            return False
        cell, pin = self.driver[net]
        master = self.master(cell)
        return not master.startswith(LEAF_CELLS) and pin in self.functions.get(master, {})

    def inputs(self, cell):
        directions = self.layout.directions.get(self.master(cell), {})
        return {pin: net for pin, net in self.pins[cell].items() if directions.get(pin) == "INPUT"}

    def cone(self, net):
        seen, stack = {}, [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen[current] = self.is_gate(current)
            if seen[current]:
                stack.extend(self.inputs(self.driver[current][0]).values())
        return seen

    def leaves(self, net):
        return {current for current, gate in self.cone(net).items() if not gate}

    def evaluate(self, nets, leaf_value, edits=None):
        # edits maps (cell, pin) to a net, as the ECO would connect it
        edits = edits or {}
        values = {}

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current is None or not self.is_gate(current):
                    values[current] = leaf_value(current)
                    stack.pop()
                    continue
                cell, pin = self.driver[current]
                inputs = {name: edits.get((cell, name), source) for name, source in self.inputs(cell).items()}
                missing = [source for source in inputs.values() if source not in values]
                if missing:
                    stack.extend(missing)
                    continue
                environment = {name: values[source] for name, source in inputs.items()}
                values[current] = eval(self.functions[self.master(cell)][pin], {}, environment) & MASK
                stack.pop()
            return values[net]

        return {net: value(net) for net in nets}


def register(netlist, pattern):
    regex = re.compile(pattern)
    found = [cell for cell in netlist.layout.components if regex.match(cell)]
    if len(found) != 1:
        raise EcoError(f"{len(found)} registers match {pattern}, not one")
    return found[0]


def output_net(netlist, cell, pin):
    net = netlist.pins[cell].get(pin)
    if net is None:
        raise EcoError(f"{cell} {pin} is on no net")
    return net


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Stimulus:
    """Lane values of the leaves. Lanes 0 to 1023 read every word of the
    register map in turn, and the rest read ID and RES_POWER by turns, so
    that loads of both come often. Registers are random, except where a
    rule sets them."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.fixed = {}
        self.constants = {"test_mode": 0, "scan_en": 0}
        self.words = [lane if lane < 1024 else (REG_ID, REG_RES_POWER)[lane % 2] for lane in range(LANES)]
        for bit in WORD_BITS:
            self.fixed[f"s_axi_araddr[{bit}]"] = sum(1 << lane for lane, word in enumerate(self.words)
                                                     if (word >> (bit - 2)) & 1)

    def word(self, value):
        return sum(1 << lane for lane, word in enumerate(self.words) if word == value)

    def __call__(self, net):
        if net in self.fixed:
            return self.fixed[net]
        ports = self.netlist.layout.ports.get(net)
        if ports and ports[0] in self.constants:
            return MASK if self.constants[ports[0]] else 0
        if ports and ports[0] in self.fixed:
            return self.fixed[ports[0]]
        if net in self.netlist.driver:
            cell, pin = self.netlist.driver[net]
            master = self.netlist.master(cell)
            if master.startswith("TIELO"):
                return 0
            if master.startswith("TIEHI"):
                return MASK
        self.fixed[net] = self.random.getrandbits(LANES)
        return self.fixed[net]


# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
def equal_nets(netlist, candidates, values, target, support=None):
    found = []
    for net in candidates:
        if net in values and values[net] == target:
            if support is None or netlist.leaves(net) <= support:
                found.append(net)
    return found


def nearest(netlist, nets, point):
    def distance(net):
        cell, _ = netlist.driver[net]
        return math.dist(netlist.location(cell), point)
    return min(sorted(nets), key=distance)


def read_value_net(netlist, flop, control):
    """The net that carries the read value of a read-data register, ahead
    of its load, hold and reset gates: the widest net of the D cone that
    depends on no load or hold leaf and not on the register itself."""
    data = output_net(netlist, flop, "D")
    cone = netlist.cone(data)
    best = None
    for net, gate in cone.items():
        if not gate:
            continue
        leaves = netlist.leaves(net)
        if leaves & control:
            continue
        key = (len(leaves), net)
        if best is None or key > best[0]:
            best = (key, net)
    if best is None:
        raise EcoError(f"no read-value net in the D cone of {flop}")
    return best[1], cone


def reset_nets(netlist, candidates, stimulus, sync, port):
    """Nets that carry a reset as its synchronizer gives it to the logic:
    the pin in test mode, the second stage otherwise. test_mode is left free
    for the search, so that a net is taken only if it follows the bypass."""
    stage = register(netlist, rf"{re.escape(sync)}\.stage_q\[1\]\$")
    stimulus.constants.pop("test_mode")
    pin = stimulus(port_net(netlist, port))
    test = stimulus(port_net(netlist, "test_mode"))
    released = ~stimulus(output_net(netlist, stage, "QN")) & MASK
    target = ((test & pin) | (~test & released)) & MASK
    values = netlist.evaluate(candidates, stimulus)
    leaves = {port_net(netlist, port), port_net(netlist, "test_mode"), output_net(netlist, stage, "QN")}
    found = equal_nets(netlist, candidates, values, target, leaves)
    stimulus.constants["test_mode"] = 0
    stimulus.fixed.pop(port_net(netlist, "test_mode"), None)
    return found, target


def single_load(netlist, net, bit):
    loads = [(cell, pin) for cell, pin in netlist.layout.nets[net] if cell != "PIN" and pin in netlist.inputs(cell)]
    if len(loads) != 1:
        raise EcoError(f"read-value net {net} of bit {bit} has {len(loads)} loads, not one")
    return loads[0]


def port_net(netlist, port):
    nets = [net for net, ports in netlist.layout.ports.items() if port in ports]
    if len(nets) != 1:
        raise EcoError(f"port {port} is on {len(nets)} nets")
    return nets[0]


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
class Supply:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.clusters = defaultdict(dict)
        for name, row in table.items():
            region, cluster, role = re.match(r"spare_(\w+?)_(\d+)_(\w+)$", name).groups()
            self.clusters[(region, int(cluster))][role] = name
        self.taken = set()

    def tie_net(self, key):
        region, cluster = key
        return f"spare_{region}_{cluster}_low"

    def check_free(self, name, key):
        # A free spare has every input on its cluster's tie net (the flop's
        # clock aside) and every output open.
        netlist = self.netlist
        if name not in netlist.layout.components:
            raise EcoError(f"spare {name} is missing from the layout")
        master = netlist.master(name)
        if master != self.table[name]["type"]:
            raise EcoError(f"spare {name} is {master}, not {self.table[name]['type']} as the map says")
        tie = self.tie_net(key)
        for pin, direction in netlist.layout.directions.get(master, {}).items():
            net = netlist.pins[name].get(pin)
            if direction == "INPUT" and pin != "CLK" and net != tie:
                raise EcoError(f"spare {name} is already used: {pin} is on {net or 'no net'}, not {tie}")
            if direction == "OUTPUT" and net and len(netlist.layout.nets[net]) > 1:
                raise EcoError(f"spare {name} is already used: {pin} drives {net}")

    def take(self, slots, point, label, clock=None):
        """The nearest cluster that has a free cell for every slot. A slot
        names a role (nand0, inv1), and takes any free cell of its kind."""
        options = []
        for key, cells in self.clusters.items():
            names = []
            for slot in slots:
                kind = re.sub(r"\d+$", "", slot)
                free = [cells[role] for role in sorted(cells) if re.sub(r"\d+$", "", role) == kind
                        and cells[role] not in self.taken and cells[role] not in names]
                if not free:
                    break
                names.append(free[0])
            if len(names) != len(slots):
                continue
            if clock and self.table[names[0]]["clock"] != clock:
                continue
            x = sum(float(self.table[name]["x"]) for name in names) / len(names)
            y = sum(float(self.table[name]["y"]) for name in names) / len(names)
            options.append((math.dist((x, y), point), key, names))
        if not options:
            raise EcoError(f"no spare cluster has {', '.join(slots)} free for {label}")
        _, key, names = min(options)
        for name in names:
            self.check_free(name, key)
            self.taken.add(name)
        return key, dict(zip(slots, names))


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
class Change:
    def __init__(self, netlist, supply):
        self.netlist = netlist
        self.supply = supply
        self.rows = []
        self.edits = {}
        self.new_nets = set()

    def connect(self, cell, pin, net, function, region=""):
        old = self.netlist.pins[cell].get(pin)
        if (cell, pin) in self.edits:
            raise EcoError(f"{cell} {pin} is connected twice")
        self.edits[(cell, pin)] = net
        kind = "spare" if cell.startswith("spare_") else "moved"
        self.rows.append({"kind": kind, "cell": cell, "type": self.netlist.master(cell), "region": region,
                          "pin": pin, "old_net": old or "", "new_net": net, "function": function})

    def new_net(self, name):
        if name in self.netlist.layout.nets or name in self.new_nets:
            raise EcoError(f"net {name} exists already")
        self.new_nets.add(name)
        return name


def map_change(netlist, supply, stimulus):
    change = Change(netlist, supply)
    components = netlist.layout.components

    # Registers of the RES_POWER unit and the read path
    power = sorted(cell for cell in components if re.match(r"u_res_power\.power\[\d+\]", cell))
    if len(power) != 30:
        raise EcoError(f"{len(power)} RES_POWER registers, not 30")
    busy = register(netlist, r"u_res_power\.busy_q\$")
    steps = [register(netlist, rf"u_res_power\.step_q\[{bit}\]\$") for bit in range(5)]
    data = {bit: register(netlist, rf"u_regs\.r_data_q\[{bit}\]\$") for bit in range(32)}
    unit = [netlist.location(cell) for cell in components if cell.startswith("u_res_power.")]
    unit_centre = (sum(x for x, _ in unit) / len(unit), sum(y for _, y in unit) / len(unit))

    # Stimulus: an update is due in every fourth lane
    value = lambda flop: output_net(netlist, flop, "QN")
    due = sum(1 << lane for lane in range(0, LANES, 4))
    stimulus.fixed[value(busy)] = ~due & stimulus.random.getrandbits(LANES) & MASK
    for bit, flop in enumerate(steps):
        level = due if bit == 4 else 0
        stimulus.fixed[value(flop)] = (~level & MASK) & (stimulus.random.getrandbits(LANES) | due)
    busy_q = ~stimulus(value(busy)) & MASK
    step = [~stimulus(value(flop)) & MASK for flop in steps]
    update = busy_q & step[4] & ~(step[0] | step[1] | step[2] | step[3]) & MASK
    if update & due != due:
        raise EcoError("the stimulus does not make an update due in every fourth lane")

    power_cones = {}
    for flop in power:
        power_cones.update(netlist.cone(output_net(netlist, flop, "D")))
    candidates = [net for net, gate in power_cones.items() if gate]
    values = netlist.evaluate(candidates, stimulus)
    control_leaves = {value(busy)} | {value(flop) for flop in steps}
    not_update = equal_nets(netlist, candidates, values, ~update & MASK, control_leaves)
    if not not_update:
        raise EcoError("no net of the RES_POWER unit carries the inverted update")
    resets, _ = reset_nets(netlist, candidates, stimulus, "u_core_rst_sync", "core_rst_n")
    if not resets:
        raise EcoError("no net of the RES_POWER unit carries its synchronized core reset")

    # Read decode: word = araddr[11:2], lane i reads word i
    regs_control = {value(register(netlist, r"u_regs\.r_valid_q\$")),
                    value(register(netlist, r"u_regs\.port_ready_q\$")),
                    port_net(netlist, "s_axi_arvalid")}
    address = {port_net(netlist, f"s_axi_araddr[{bit}]") for bit in WORD_BITS}
    read_cones = {}
    read_nets = {}
    for bit, flop in data.items():
        net, cone = read_value_net(netlist, flop, regs_control | {value(flop)})
        read_nets[bit] = net
        read_cones.update(cone)
    candidates = [net for net, gate in read_cones.items() if gate]
    values = netlist.evaluate(candidates + [value(flop) for flop in data.values()], stimulus)
    decode_id = equal_nets(netlist, candidates, values, stimulus.word(REG_ID), address)
    decode_power = equal_nets(netlist, candidates, values, stimulus.word(REG_RES_POWER), address)
    if not decode_id:
        raise EcoError("no net of the read path carries the ID decode alone")
    if not decode_power:
        raise EcoError("no net of the read path carries the RES_POWER decode alone")
    axi_resets, _ = reset_nets(netlist, candidates, stimulus, "u_axi_rst_sync", "axi_rst_n")
    if not axi_resets:
        raise EcoError("no net of the read path carries the synchronized AXI reset")
    id_lanes = stimulus.word(REG_ID)

    # ------------------------------------------------------------------
    # VALID register and its set logic
    # ------------------------------------------------------------------
    key, flop = supply.take(["flop"], unit_centre, "the VALID register", clock="iface")
    flop = flop["flop"]
    region = key[0]
    valid_n = netlist.pins[flop].get("QN") or change.new_net("metal_valid_n")
    if valid_n not in netlist.layout.nets:
        change.connect(flop, "QN", valid_n, "VALID register", region)
    point = netlist.location(flop)
    key, cells = supply.take(SET_CELLS, point, "the VALID set logic")
    update_n = nearest(netlist, not_update, point)
    reset = nearest(netlist, resets, point)
    held = change.new_net("metal_valid_held")
    kept = change.new_net("metal_valid_kept_n")
    following = change.new_net("metal_valid_next")
    change.connect(cells["nand0"], "A", valid_n, "VALID or update", key[0])
    change.connect(cells["nand0"], "B", update_n, "VALID or update", key[0])
    change.connect(cells["nand0"], "Y", held, "VALID or update", key[0])
    change.connect(cells["nand1"], "A", held, "cleared by the core reset", key[0])
    change.connect(cells["nand1"], "B", reset, "cleared by the core reset", key[0])
    change.connect(cells["nand1"], "Y", kept, "cleared by the core reset", key[0])
    change.connect(cells["inv0"], "A", kept, "next VALID", key[0])
    change.connect(cells["inv0"], "Y", following, "next VALID", key[0])
    change.connect(flop, "D", following, "VALID register", region)

    # ------------------------------------------------------------------
    # RES_POWER[31] = VALID, with the RES_POWER decode
    # ------------------------------------------------------------------
    # The read value of bit 31 ahead of its load gate already carries the
    # AXI reset, so the term does too: decode and VALID and reset_n. The
    # decode and VALID come from NOR2 of the inverted decode and QN; where
    # no net carries the inverted decode, a spare inverter makes it.
    target = data[31]
    point = netlist.location(target)
    decode_n_nets = equal_nets(netlist, candidates, values, ~stimulus.word(REG_RES_POWER) & MASK, address)
    roles = ["nor0", "nand0", "nand1", "inv0"] + ([] if decode_n_nets else ["inv1"])
    key, cells = supply.take(roles, point, "RES_POWER[31]")
    rv31 = read_nets[31]
    load_gate = single_load(netlist, rv31, 31)
    axi_reset = nearest(netlist, axi_resets, point)
    if decode_n_nets:
        decode_n = nearest(netlist, decode_n_nets, point)
    else:
        decode_n = change.new_net("metal_power_decode_n")
        decode = nearest(netlist, decode_power, point)
        change.connect(cells["inv1"], "A", decode, "RES_POWER decode, inverted", key[0])
        change.connect(cells["inv1"], "Y", decode_n, "RES_POWER decode, inverted", key[0])
    selected = change.new_net("metal_power_valid")
    term_n = change.new_net("metal_power_valid_n")
    value_n = change.new_net("metal_rdata31_n")
    merged = change.new_net("metal_rdata31")
    change.connect(cells["nor0"], "A", decode_n, "VALID with the RES_POWER decode", key[0])
    change.connect(cells["nor0"], "B", valid_n, "VALID with the RES_POWER decode", key[0])
    change.connect(cells["nor0"], "Y", selected, "VALID with the RES_POWER decode", key[0])
    change.connect(cells["nand0"], "A", selected, "VALID term, AXI reset", key[0])
    change.connect(cells["nand0"], "B", axi_reset, "VALID term, AXI reset", key[0])
    change.connect(cells["nand0"], "Y", term_n, "VALID term, AXI reset", key[0])
    change.connect(cells["inv0"], "A", rv31, "read value 31, inverted", key[0])
    change.connect(cells["inv0"], "Y", value_n, "read value 31, inverted", key[0])
    change.connect(cells["nand1"], "A", value_n, "read value 31 with VALID", key[0])
    change.connect(cells["nand1"], "B", term_n, "read value 31 with VALID", key[0])
    change.connect(cells["nand1"], "Y", merged, "read value 31 with VALID", key[0])
    change.connect(*load_gate, merged, "load gate of bit 31")

    # ------------------------------------------------------------------
    # ID: bits 0 and 1 lose the decode, bit 2 gains it
    # ------------------------------------------------------------------
    # The input that carries the decode is moved onto the tie net of the
    # nearest cluster, and the read value must then drop the ID lanes alone.
    for bit in (0, 1):
        rv = read_nets[bit]
        cone = netlist.cone(rv)
        carriers = sorted((cell, pin) for net in decode_id for cell, pin in netlist.layout.nets[net]
                          if pin in netlist.inputs(cell)
                          and any(netlist.pins[cell].get(out) in cone for out in OUTPUT_PINS))
        expected = values[rv] & ~id_lanes & MASK
        chosen = None
        for cell, pin in carriers:
            tie_key = min(supply.clusters, key=lambda key: (math.dist(
                netlist.location(supply.clusters[key]["tie"]), netlist.location(cell)), key))
            tie = supply.tie_net(tie_key)
            if netlist.evaluate([rv], stimulus, {(cell, pin): tie})[rv] == expected:
                chosen = (cell, pin, tie)
                break
        if chosen is None:
            raise EcoError(f"no input of the read path of bit {bit} drops the ID decode when tied low")
        cell, pin, tie = chosen
        change.connect(cell, pin, tie, f"ID bit {bit} decode removed")

    rv2 = read_nets[2]
    load_gate = single_load(netlist, rv2, 2)
    point = netlist.location(load_gate[0])
    key, cells = supply.take(["nor0", "inv0"], point, "ID bit 2")
    decode = nearest(netlist, decode_id, point)
    sum_n = change.new_net("metal_rdata2_n")
    merged = change.new_net("metal_rdata2")
    change.connect(cells["nor0"], "A", rv2, "read value 2 with the ID decode", key[0])
    change.connect(cells["nor0"], "B", decode, "read value 2 with the ID decode", key[0])
    change.connect(cells["nor0"], "Y", sum_n, "read value 2 with the ID decode", key[0])
    change.connect(cells["inv0"], "A", sum_n, "read value 2 with the ID decode", key[0])
    change.connect(cells["inv0"], "Y", merged, "read value 2 with the ID decode", key[0])
    change.connect(*load_gate, merged, "load gate of bit 2")

    facts = {"update_n": update_n, "reset": reset, "decode_id": decode_id, "decode_power": decode_power,
             "read_nets": read_nets, "valid_flop": flop, "valid_n": valid_n, "decode_power_n": decode_n,
             "axi_reset": axi_reset}
    return change, facts


# ----------------------------------------------------------------------------
# Proof by simulation of the changed cones
# ----------------------------------------------------------------------------
def simulate_change(netlist, change, facts, stimulus):
    """The changed cones against the function they must have, lane by lane,
    with the edits applied on a copy of the connections."""
    edited = Netlist.__new__(Netlist)
    edited.layout = netlist.layout
    edited.functions = netlist.functions
    edited.pins = defaultdict(dict, {cell: dict(pins) for cell, pins in netlist.pins.items()})
    edited.driver = dict(netlist.driver)
    for (cell, pin), net in change.edits.items():
        edited.pins[cell][pin] = net
        if pin in OUTPUT_PINS:
            edited.driver[net] = (cell, pin)
    problems = []
    flop = facts["valid_flop"]
    valid_n = facts["valid_n"]
    id_lanes = stimulus.word(REG_ID)
    power_lanes = stimulus.word(REG_RES_POWER)

    # Test mode free for the set logic, as the unit's reset bypass takes it
    stimulus.constants.pop("test_mode")
    before = netlist.evaluate([facts["update_n"], facts["reset"], valid_n], stimulus)
    after = edited.evaluate([edited.pins[flop]["D"]], stimulus)
    expected = before[facts["reset"]] & (~before[valid_n] | ~before[facts["update_n"]]) & MASK
    if after[edited.pins[flop]["D"]] != expected:
        problems.append("next VALID is not reset_n and (VALID or update)")
    stimulus.constants["test_mode"] = 0
    stimulus.fixed.pop(port_net(netlist, "test_mode"), None)

    # Every D pin of the read registers against the register map of 2.1:
    # where a read of ID or RES_POWER is accepted out of reset, the new bits,
    # and elsewhere the value of release 2.0, held data and reset included
    state = lambda name: ~stimulus(output_net(netlist, register(netlist, name), "QN")) & MASK
    accepted = (stimulus(port_net(netlist, "s_axi_arvalid")) & state(r"u_regs\.port_ready_q\$")
                & ~state(r"u_regs\.r_valid_q\$") & state(r"u_axi_rst_sync\.stage_q\[1\]\$")) & MASK
    valid = ~netlist.evaluate([valid_n], stimulus)[valid_n] & MASK
    read_id = accepted & id_lanes
    read_power = accepted & power_lanes
    if not read_id or not read_power:
        raise EcoError("the stimulus accepts no read of ID or RES_POWER")
    for bit in range(32):
        flop = register(netlist, rf"u_regs\.r_data_q\[{bit}\]\$")
        pin = netlist.pins[flop]["D"]
        old = netlist.evaluate([pin], stimulus)[pin]
        new = edited.evaluate([pin], stimulus)[pin]
        release_id = 0x4A45_0603 >> bit & 1
        if (old & read_id) != (read_id if release_id else 0) or (old & read_power and bit >= 30):
            problems.append(f"D of r_data_q[{bit}] of release 2.0 does not read as its register map; the reference is wrong")
        expected = old
        if bit in (0, 1):
            expected = old & ~read_id
        elif bit == 2:
            expected = old | read_id
        elif bit == 31:
            expected = (old & ~read_power) | (read_power & valid)
        if new != expected & MASK:
            problems.append(f"D of r_data_q[{bit}] is not as the register map of 2.1 gives it")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
LIST_COLUMNS = ["kind", "cell", "type", "region", "pin", "old_net", "new_net", "function"]


def main():
    parser = argparse.ArgumentParser(description="Map the release 2.1 change onto spare cells.")
    parser.add_argument("def_file", help="layout of release 2.0")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--map", required=True, help="spare map of release 2.0")
    parser.add_argument("--list", required=True, help="ECO list to write")
    parser.add_argument("--seed", type=int, default=21)
    args = parser.parse_args()

    _, directions, _ = read_lef(lef_paths(args.platform))
    layout = Layout(args.def_file, directions)
    netlist = Netlist(layout, read_functions(args.platform))
    table = read_map(args.map)
    supply = Supply(netlist, table)
    stimulus = Stimulus(netlist, args.seed)

    change, facts = map_change(netlist, supply, stimulus)
    problems = simulate_change(netlist, change, facts, stimulus)
    for problem in problems:
        print(f"ECO FAIL: {problem}")
    if problems:
        return 1

    with open(args.list, "w", newline="") as handle:
        handle.write(f"# Generated by flow/metal_eco.py from {os.path.basename(args.def_file)}, do not edit\n")
        writer = csv.DictWriter(handle, fieldnames=LIST_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(change.rows)

    used = sorted({row["cell"] for row in change.rows if row["kind"] == "spare"})
    kinds = Counter(table[cell]["type"] for cell in used)
    print(f"ECO nets: update_n {facts['update_n']}, reset {facts['reset']}, "
          f"ID decode {', '.join(sorted(facts['decode_id']))}, RES_POWER decode {', '.join(sorted(facts['decode_power']))}")
    print(f"ECO read values: " + ", ".join(f"{bit} {net}" for bit, net in sorted(facts["read_nets"].items()) if bit in (0, 1, 2, 31)))
    print(f"ECO spares used: {len(used)} ({', '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))})")
    for cell in used:
        print(f"ECO   {cell}")
    moved = [row for row in change.rows if row["kind"] == "moved"]
    print(f"ECO pins moved on existing cells: {len(moved)}")
    for row in moved:
        print(f"ECO   {row['cell']} {row['pin']}: {row['old_net']} -> {row['new_net']} ({row['function']})")
    print(f"ECO list: {len(change.rows)} connections written to {args.list}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, InputError) as error:
        print(f"ECO ERROR: {error}")
        sys.exit(1)
