#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the placed cells
# ============================================================================
import argparse
import re
import sys

import design_counts

# Fill, taps and decaps are no logic, and macros have no threshold voltage.
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of the cells in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--most", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--design", required=True, help="design file, for its macro count")
    args = parser.parse_args()
    expected_macros = design_counts.macros(design_counts.engines(args.design))

    text = open(args.def_file).read()
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        print("SLVT CHECK ERROR: the DEF has no COMPONENTS section")
        return 2
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(2), re.M)
    if len(entries) != int(body.group(1)):
        print(f"SLVT CHECK ERROR: {len(entries)} components read, the DEF declares {body.group(1)}")
        return 2

    counts = {"L": 0, "SL": 0, "R": 0}
    macros = 0
    for _, master in entries:
        if NOT_LOGIC.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        elif master.startswith("fake"):
            macros += 1
        else:
            print(f"SLVT CHECK ERROR: cell {master} has no known threshold voltage")
            return 2

    cells = sum(counts.values())
    if cells == 0:
        print("SLVT CHECK ERROR: no cells")
        return 2
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}, macros {macros}")
    print(f"SLVT share {share:.2f}% (at most {args.most:g}%)")
    failures = []
    if share > args.most:
        failures.append(f"SLVT share {share:.2f}% is over {args.most:g}%")
    # A DEF of another block would give a share that means nothing here.
    if macros != expected_macros:
        failures.append(f"{macros} macros in the DEF, the design has {expected_macros}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"SLVT CHECK FAILED: {len(failures)} faults")
        return 1
    print("SLVT CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SLVT CHECK ERROR: {error}")
        sys.exit(2)
