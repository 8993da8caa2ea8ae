#!/usr/bin/env python3
# ============================================================================
# class_table.py : failing setup endpoints by path class
# ============================================================================
"""Reads the endpoint list of class_report.tcl and prints, per class, the
failing endpoints, worst slack and total negative slack in ps."""

import re
import sys

# First match wins, in the order of the grade-2 trial record
CLASSES = [
    ("scan inputs",        lambda s, e: s.startswith("scan_in[")),
    ("res_ready",          lambda s, e: s == "res_ready"),
    ("AXI ports",          lambda s, e: s.startswith("s_axi_") or e.startswith("s_axi_")),
    ("RES_POWER",          lambda s, e: "u_res_power" in s or "u_res_power" in e),
    ("engine multiply",    lambda s, e: re.search(r"u_engine\.product_(low|high)", e)),
    ("engine accumulate",  lambda s, e: re.search(r"u_engine\.accumulator", e)),
    ("coefficient update", lambda s, e: re.search(r"u_engine\.(step_|coef_write)", e)),
    ("interpolator",       lambda s, e: e.startswith("u_farrow")),
    ("loop multiply",      lambda s, e: e.startswith("u_timing_loop.product")),
    ("adder tree",         lambda s, e: e.startswith("u_adder_tree")),
    ("scan chain",         lambda s, e: e.endswith("/SI")),
    ("other",              lambda s, e: True),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: class_table.py ENDPOINTS")
    rows = {name: [0, 0.0, 0.0] for name, _ in CLASSES}
    total = [0, 0.0, 0.0]
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"unparsed line: {line.rstrip()}")
            slack = float(fields[0])
            start = fields[1].rsplit("/", 1)[0] if "/" in fields[1] else fields[1]
            end = fields[2]
            name = next(n for n, test in CLASSES if test(start, end))
            if slack < 0:
                for row in (rows[name], total):
                    row[0] += 1
                    row[1] = min(row[1], slack)
                    row[2] += slack
    print(f"{'class':20s} {'fail':>5s} {'WNS ps':>8s} {'TNS ps':>10s}")
    for name, _ in CLASSES:
        count, worst, tns = rows[name]
        print(f"{name:20s} {count:5d} {worst:8.1f} {tns:10.1f}")
    print(f"{'all':20s} {total[0]:5d} {total[1]:8.1f} {total[2]:10.1f}")


if __name__ == "__main__":
    main()
