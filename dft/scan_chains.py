#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain expectations for the scan shift testbench
# ============================================================================
import argparse
import json
import re
import sys

# Clock ports in the order of the testbench's clock vector
CLOCK_PORTS = ["core_clk", "axi_clk", "rx_clk", "tx_clk"]

# Scan cells by master, with their serial output and whether it inverts
SCAN_CELLS = [(re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$"), "QN", True)]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# One history RAM in every engine; the top level has six engines unless the
# design file's EC_ENGINES says otherwise
ENGINE_MACRO    = re.compile(r"^g_engine\[(\d+)\]\.u_engine\.u_hist\.u_macro$")
DEFAULT_ENGINES = 6


class ChainError(Exception):
    pass


def scan_cell(master):
    for pattern, pin, inverts in SCAN_CELLS:
        if pattern.match(master):
            return pin, inverts
    return None


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_plan(text):
    clocks = []
    for item in text.split():
        match = re.fullmatch(r"(\w+):(\d+)", item)
        if not match:
            raise ChainError(f"chain plan item '{item}' is not CLOCK:COUNT")
        clocks += [match.group(1)] * int(match.group(2))
    return clocks


def read_chain_file(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise ChainError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, clock, name = int(fields[0]), fields[1], fields[2].replace("\\", "")
            if chain == len(chains):
                chains.append({"clock": clock, "flops": []})
            elif chain != len(chains) - 1:
                raise ChainError(f"{path}:{number}: chain {chain} out of order")
            if clock != chains[chain]["clock"]:
                raise ChainError(f"{path}:{number}: chain {chain} changes clock to {clock}")
            chains[chain]["flops"].append(name)
    if not chains:
        raise ChainError(f"{path} holds no chain")
    return chains


def read_netlist(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                name = match.group(2)
                masters[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not masters:
        raise ChainError(f"{path} holds no cell instance")
    return masters


# ----------------------------------------------------------------------------
# Checks against the plan and the netlist
# ----------------------------------------------------------------------------
def check_chains(chains, plan, masters):
    if [chain["clock"] for chain in chains] != plan:
        found = " ".join(chain["clock"] for chain in chains)
        raise ChainError(f"chain clocks are '{found}', the plan gives '{' '.join(plan)}'")
    for index, chain in enumerate(chains):
        if chain["clock"] not in CLOCK_PORTS:
            raise ChainError(f"chain {index} is on {chain['clock']}, which the testbench does not drive")

    seen = {}
    for index, chain in enumerate(chains):
        chain["pins"], chain["inversion"] = [], []
        parity = 0
        for position, name in enumerate(chain["flops"]):
            if name in seen:
                raise ChainError(f"{name} is in chain {seen[name]} and chain {index}")
            seen[name] = index
            if name not in masters:
                raise ChainError(f"chain {index} position {position}: {name} is not in the netlist")
            cell = scan_cell(masters[name])
            if cell is None:
                raise ChainError(f"chain {index} position {position}: {name} is a {masters[name]}, not a scan cell")
            pin, inverts = cell
            parity ^= inverts
            chain["pins"].append(pin)
            chain["inversion"].append(parity)

    # Spare flops are on no chain by design; the spare check covers them.
    loose = sorted(name for name, master in masters.items()
                   if scan_cell(master) and name not in seen and not name.startswith("spare_"))
    if loose:
        raise ChainError(f"{len(loose)} scan cells are in no chain, the first is {loose[0]}")


def check_design(masters, design_file):
    with open(design_file) as handle:
        expected = int(json.load(handle).get("defines", {}).get("EC_ENGINES", DEFAULT_ENGINES))
    found = sorted(int(match.group(1)) for name in masters if (match := ENGINE_MACRO.match(name)))
    if found != list(range(expected)):
        raise ChainError(f"the netlist holds engines {found}, {design_file} asks for {expected}")
    return expected


# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------
def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_include(chains, path, sources):
    longest = max(len(chain["flops"]) for chain in chains)
    lines = [f"// Generated by dft/scan_chains.py from {' and '.join(sources)}, do not edit",
             f"localparam int CHAINS     = {len(chains)};",
             f"localparam int MAX_LENGTH = {longest};",
             "localparam int CHAIN_LENGTH [CHAINS] = '{"
             + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
             "localparam int CHAIN_CLOCK [CHAINS] = '{"
             + ", ".join(str(CLOCK_PORTS.index(chain["clock"])) for chain in chains) + "};"]

    # Bit i is set where the flops up to and including position i invert an odd number of times
    vectors = []
    for chain in chains:
        value = sum(bit << position for position, bit in enumerate(chain["inversion"]))
        vectors.append(f"{longest}'h{value:x}")
    lines.append("localparam logic [MAX_LENGTH-1:0] CHAIN_INVERSION [CHAINS] = '{\n  "
                 + ",\n  ".join(vectors) + "};")

    lines += ["", "wire [MAX_LENGTH-1:0] flop_state [CHAINS];"]
    for index, chain in enumerate(chains):
        for position, (name, pin) in enumerate(zip(chain["flops"], chain["pins"])):
            lines.append(f"assign flop_state[{index}][{position}] = dut.\\{name} .{pin};")

    lines += ["", "string flop_name [CHAINS][MAX_LENGTH];", "initial begin"]
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain["flops"]):
            lines.append(f"  flop_name[{index}][{position}] = {sv_string(name)};")
    lines.append("end")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the chain expectations of the scan shift testbench.")
    parser.add_argument("--plan", required=True, help="chains by clock, as CLOCK:COUNT items")
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    parser.add_argument("chain_file")
    parser.add_argument("netlist")
    parser.add_argument("include")
    args = parser.parse_args()

    chains = read_chain_file(args.chain_file)
    masters = read_netlist(args.netlist)
    engines = check_design(masters, args.design)
    check_chains(chains, read_plan(args.plan), masters)
    print(f"design: {engines} engines, {len(chains)} chains")
    write_include(chains, args.include, [args.chain_file, args.netlist])
    for index, chain in enumerate(chains):
        polarity = "inverted" if chain["inversion"][-1] else "not inverted"
        print(f"chain {index}: {len(chain['flops'])} flops on {chain['clock']}, output {polarity}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError) as error:
        print(f"scan_chains.py: {error}", file=sys.stderr)
        sys.exit(2)
