#!/usr/bin/env python3
# ============================================================================
# macro_straps.py : M8 supply straps over each macro
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

NETS = ("VDD", "VSS")
HALO = 1.0


def read_size(platform, master):
    path = os.path.join(platform, "lef", master + ".lef")
    with open(path) as lef:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if not match:
        sys.exit(f"macro_straps: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def read_def(path, platform):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit(f"macro_straps: no UNITS in {path}")
    dbu = float(units.group(1))

    # Macros
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    macros = []
    sizes = {}
    for match in re.finditer(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sizes[master] = read_size(platform, master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, width, height))
    if not macros:
        sys.exit(f"macro_straps: no macros in {path}")

    # M8 straps
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    arrays = {net: [] for net in NETS}
    via = re.compile(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via7_8_(\d+)_(\d+)_")
    net = None
    stripe = re.compile(r"M8 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in special.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        cut = via.search(line)
        if cut and net in arrays:
            x, y, width, height = map(int, cut.groups())
            arrays[net].append((x / dbu, y / dbu, height / dbu))
        found = stripe.search(line)
        if found and net in straps:
            width, x1, y1, x2, y2 = found.groups()
            if y2 != "*" and y2 != y1:
                continue
            x2 = x1 if x2 == "*" else x2
            straps[net].append((int(y1) / dbu, int(width) / dbu,
                                min(int(x1), int(x2)) / dbu, max(int(x1), int(x2)) / dbu))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"macro_straps: no M8 straps of {net} in {path}")
    return macros, straps, arrays


def full_arrays(strap, arrays, x, width):
    return sum(1 for ax, ay, height in arrays
               if abs(ay - strap[0]) < 1e-6 and abs(height - strap[1]) < 1e-6
               and x - HALO <= ax <= x + width + HALO)


def judge(macro, straps, arrays):
    name, master, x, y, width, height = macro
    result = {}
    for net in NETS:
        across = [s for s in straps[net] if s[2] <= x and s[3] >= x + width]
        held = [s for s in across
                if s[0] - s[1] / 2 >= y - 1e-6 and s[0] + s[1] / 2 <= y + height + 1e-6]
        if held:
            result[net] = (True, ", ".join(f"{s[0]:.2f}" for s in sorted(held)))
            continue
        near = sorted(s for s in across
                      if s[0] + s[1] / 2 > y - HALO and s[0] - s[1] / 2 < y + height + HALO)
        ties = [f"{s[0]:.2f} ({full_arrays(s, arrays[net], x, width)} full via arrays)" for s in near]
        result[net] = (False, "none held, halo " + (", ".join(ties) if ties else "none"))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output")
    parser.add_argument("--layout", default="")
    parser.add_argument("--require", action="store_true")
    args = parser.parse_args()

    macros, straps, arrays = read_def(args.def_file, args.platform)
    rows = []
    missing = []
    for macro in sorted(macros):
        result = judge(macro, straps, arrays)
        rows.append((macro, result))
        for net in NETS:
            if not result[net][0]:
                missing.append(f"{macro[0]} holds no M8 strap of {net}: {result[net][1]}")

    for line in missing:
        print(f"macro_straps: {line}")
    print(f"macro_straps: {len(macros) - len({m.split(' ')[0] for m in missing})} of {len(macros)} "
          f"macros hold an M8 strap of each net")

    if args.output:
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        title = "M8 straps over the macros"
        lines = [title, "=" * len(title), "",
                 f"Written by flow/macro_straps.py from the floorplan DEF of {args.layout} "
                 f"(sha256 {digest}...). A strap is held when its whole width lies within the "
                 "macro, so that the macro's own M7 straps drop full via arrays on it. A strap "
                 "that is not held but lies in the macro grid's 1 um halo is listed with the "
                 "full via arrays that tie it to the macro. "
                 "Strap positions are the centre lines in um.", "",
                 ".. list-table::", "   :header-rows: 1", "",
                 "   * - Macro", "     - Master", "     - Rows (um)",
                 "     - VDD strap", "     - VSS strap"]
        for macro, result in rows:
            name, master, x, y, width, height = macro
            lines += [f"   * - ``{name}``", f"     - {master}", f"     - {y:.2f} to {y + height:.2f}",
                      f"     - {result['VDD'][1]}", f"     - {result['VSS'][1]}"]
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.require and missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
