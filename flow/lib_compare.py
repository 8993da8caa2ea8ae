#!/usr/bin/env python3
# ============================================================================
# lib_compare.py : timing models of the two grades, and their period limits
# ============================================================================
"""Compares the timing model of one corner written with each grade's
constraints, number for number within a tolerance, and checks that every
minimum_period arc lies within the shortest period given for its clock.
A block of one grade gives one model, which takes the period check alone."""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def tokens(path):
    text = open(path).read()
    return [(kind, value) for kind, value in
            ((("n", float(piece)) if NUMBER.fullmatch(piece) else ("t", piece))
             for piece in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?|[^\s\d\-]+|-", text))]


def minimum_periods(path):
    text = open(path).read()
    periods = {}
    for match in re.finditer(r'related_pin\s*:\s*"(\w+)"\s*;\s*timing_type\s*:\s*minimum_period\s*;(.*?)\n\s*}\s*\n\s*}',
                             text, re.S):
        for value in re.findall(r'values\("([-\d.]+)"\)', match.group(2)):
            periods[match.group(1)] = max(periods.get(match.group(1), 0.0), float(value))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second", nargs="?", help="the model of the other grade, if the block has two")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference of a number, in the file's units")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PS, the shortest period of a clock")
    args = parser.parse_args()

    faults = []
    if args.second is None:
        print("one grade: the model takes the period check alone")
    else:
        first, second = tokens(args.first), tokens(args.second)
        if len(first) != len(second):
            faults.append(f"the models differ in length ({len(first)} and {len(second)} tokens)")
        else:
            worst = 0.0
            for (kind_a, a), (kind_b, b) in zip(first, second):
                if kind_a != kind_b or (kind_a == "t" and a != b):
                    faults.append(f"the models differ at '{a}' and '{b}'")
                    break
                if kind_a == "n":
                    worst = max(worst, abs(a - b))
            # The models print their numbers rounded, so one step of the last
            # digit must pass although its float difference is a hair above.
            if worst > args.tolerance * (1 + 1e-6):
                faults.append(f"a number differs by {worst:g}, more than {args.tolerance:g}")
            print(f"largest difference of a number: {worst:g}")

    limits = dict(item.split("=") for item in args.period)
    if not limits:
        faults.append("no period to check the model against")
    periods = minimum_periods(args.second or args.first)
    for clock, limit in sorted(limits.items()):
        if clock not in periods:
            faults.append(f"no minimum_period arc of {clock}")
        elif periods[clock] > float(limit):
            faults.append(f"minimum period of {clock} {periods[clock]:.2f} is over {float(limit):.2f}")
        else:
            print(f"minimum period of {clock}: {periods[clock]:.2f}, within {float(limit):.2f}")
    for fault in faults:
        print(f"LIB FAIL: {fault}")
    print("LIB COMPARE FAILED" if faults else "LIB COMPARE PASSED")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
