#!/usr/bin/env python3
# ============================================================================
# check_enable.py : clock gate enable slack against its target
# ============================================================================
import argparse
import re
import sys

import design_counts

ENABLE = re.compile(r"^enable (\S+) (\S+) setup (\S+) hold (\S+)$")
NETLIST = re.compile(r"^netlist gates (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Check the enable slack report of the final layout.")
    parser.add_argument("report")
    parser.add_argument("--scenes", nargs="+", required=True)
    parser.add_argument("--least", type=float, default=0.0, help="least slack, ps")
    parser.add_argument("--design", required=True, help="design file, for its engine count")
    args = parser.parse_args()

    engines = design_counts.engines(args.design)
    expected = design_counts.gate_names(engines)
    print(f"design: {engines} engines, {len(expected)} gates")
    failures = []
    seen = {}
    netlist = None
    with open(args.report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if match := NETLIST.match(line):
                netlist = int(match.group(1))
                continue
            match = ENABLE.match(line)
            if not match:
                print(f"ENABLE CHECK ERROR: line {number} is not understood: {line}")
                return 2
            gate, scene, setup, hold = match.groups()
            seen.setdefault(gate, set()).add(scene)
            for kind, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    failures.append(f"{gate} in {scene}: no {kind} check at the enable")
                    continue
                slack = float(value)
                if slack < args.least:
                    failures.append(f"{gate} in {scene}: {kind} slack {slack:.2f} ps under {args.least:g} ps")
            print(f"{gate:28s} {scene:9s} setup {setup:>9s} hold {hold:>9s}")

    if netlist is None:
        print("ENABLE CHECK ERROR: the report gives no netlist line with its gate count")
        return 2
    if netlist != len(expected):
        failures.append(f"the netlist holds {netlist} regional gates, the design {len(expected)}")
    for gate in expected:
        if gate not in seen:
            failures.append(f"gate {gate} of the design is not reported")
    for gate, scenes in seen.items():
        if gate not in expected:
            failures.append(f"gate {gate} is not a gate of the design")
        for scene in args.scenes:
            if scene not in scenes:
                failures.append(f"{gate}: no line for {scene}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"ENABLE CHECK FAILED: {len(failures)} faults")
        return 1
    print("ENABLE CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ENABLE CHECK ERROR: {error}")
        sys.exit(2)
