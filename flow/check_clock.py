#!/usr/bin/env python3
# ============================================================================
# check_clock.py : core_clk latency, skew and gates against targets
# ============================================================================
import argparse
import re
import sys

import design_counts

GATE = re.compile(r"^gate (\S+) branch (\S+) net (\S+) driver (\S+) on_trunk (yes|no) copies (\d+)$")
MISSING = re.compile(r"^(gate|branch) (\S+) missing$")
TOTAL = re.compile(r"^gates total (\d+)$")
NETLIST = re.compile(r"^netlist gates (\d+) sram_clock_pins (\d+)$")
LATENCY = re.compile(r"^latency (\S+) (\S+) sinks (\d+) macros (\d+) spares (\d+) min (-?[\d.]+) max (-?[\d.]+) skew (-?[\d.]+)$")


def main():
    parser = argparse.ArgumentParser(description="Check the clock report of the final layout.")
    parser.add_argument("report")
    parser.add_argument("--insertion", type=float, required=True, help="most latency, ps")
    parser.add_argument("--skew", type=float, required=True, help="most skew, ps")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    parser.add_argument("--regions", required=True, help="regions file of the layout")
    args = parser.parse_args()

    engines = design_counts.engines(args.design)
    expected_gates = design_counts.gate_names(engines)
    expected_pins = design_counts.sram_clock_pins(engines)
    regions = design_counts.read_regions(args.regions)
    print(f"design: {engines} engines, {len(expected_gates)} gates, {expected_pins} SRAM clock pins, "
          f"{len(regions)} regions")
    failures = design_counts.region_faults(regions, engines)
    gates, latencies, total, netlist = {}, {}, None, None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if match := GATE.match(line):
                name, branch, net, driver, on_trunk, copies = match.groups()
                gates[name] = branch
                if on_trunk != "yes":
                    failures.append(f"gate {name} is driven from {net} by {driver}, not from the trunk")
                if int(copies):
                    failures.append(f"gate {name} has {copies} copies in its region")
            elif match := MISSING.match(line):
                failures.append(f"{match.group(1)} {match.group(2)} is missing")
            elif match := TOTAL.match(line):
                total = int(match.group(1))
            elif match := NETLIST.match(line):
                netlist = tuple(int(value) for value in match.groups())
            elif match := LATENCY.match(line):
                corner, branch, sinks, macros = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                spares = int(match.group(5))
                low, high, skew = (float(value) for value in match.groups()[5:])
                latencies[(corner, branch)] = (sinks, macros, low, high, skew)
                if high > args.insertion:
                    failures.append(f"{branch} at {corner}: insertion {high:.1f} ps over {args.insertion:g} ps")
                if skew > args.skew:
                    failures.append(f"{branch} at {corner}: skew {skew:.1f} ps over {args.skew:g} ps")
                print(f"{corner:3s} {branch:6s} sinks {sinks:6d} macros {macros:2d} spares {spares:2d} "
                      f"latency {low:6.1f} to {high:6.1f} ps, skew {skew:5.1f} ps")
            else:
                print(f"CLOCK CHECK ERROR: line {number} is not understood: {line}")
                return 2

    # The netlist's own counts must agree with the design file.
    if netlist is None:
        print("CLOCK CHECK ERROR: the report gives no netlist line with its gate and SRAM pin counts")
        return 2
    if netlist[0] != len(expected_gates):
        failures.append(f"the netlist holds {netlist[0]} regional gates, the design {len(expected_gates)}")
    if netlist[1] != expected_pins:
        failures.append(f"the netlist holds {netlist[1]} SRAM clock pins, the design {expected_pins}")
    if total != len(expected_gates):
        failures.append(f"{total} clock gates in the layout, expected {len(expected_gates)}")
    for name in expected_gates:
        if name not in gates:
            failures.append(f"gate {name} of the design is not reported")
    for name in gates:
        if name not in expected_gates:
            failures.append(f"gate {name} is not a gate of the design")
    for corner in args.corners:
        for branch in design_counts.branches(engines) + ["free", "block"]:
            if (corner, branch) not in latencies:
                failures.append(f"no latency for {branch} at {corner}")
        for corner_found, branch in latencies:
            if corner_found == corner and branch not in design_counts.branches(engines) + ["free", "block"]:
                failures.append(f"latency for {branch} at {corner}, which is no branch of the design")
        block = latencies.get((corner, "block"))
        if block and block[1] != expected_pins:
            failures.append(f"{block[1]} SRAM clock pins at {corner}, expected {expected_pins}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"CLOCK CHECK FAILED: {len(failures)} faults")
        return 1
    print("CLOCK CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CLOCK CHECK ERROR: {error}")
        sys.exit(2)
