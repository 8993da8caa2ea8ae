#!/usr/bin/env python3
# ============================================================================
# lef_compare.py : block abstract of one release against another
# ============================================================================
import argparse
import sys
from collections import defaultdict


def read_abstract(path):
    """Size, pins (direction, use and shapes by layer) and obstruction
    rectangles by layer of the one MACRO in a LEF file."""
    macro, size, pins, obstructions = None, None, {}, defaultdict(set)
    pin = layer = None
    in_obstruction = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro:
                raise ValueError(f"{path} holds more than one MACRO")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] in ("DIRECTION", "USE") and pin:
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rectangle = (layer, tuple(words[1:5]))
            if pin:
                pins[pin]["shapes"].add(rectangle)
            elif in_obstruction:
                obstructions[layer].add(rectangle[1])
    if not macro or not size or not pins:
        raise ValueError(f"{path} has no MACRO with a SIZE and pins")
    return macro, size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compare the block abstract of two releases.")
    parser.add_argument("base", help="LEF of the earlier release")
    parser.add_argument("new", help="LEF of the later release")
    args = parser.parse_args()

    base = read_abstract(args.base)
    new = read_abstract(args.new)
    faults = []
    if base[0] != new[0]:
        faults.append(f"macro {new[0]} is not {base[0]}")
    if base[1] != new[1]:
        faults.append(f"size {' x '.join(new[1])} is not {' x '.join(base[1])}")
    for name in sorted(set(base[2]) | set(new[2])):
        if name not in new[2]:
            faults.append(f"pin {name} is missing")
        elif name not in base[2]:
            faults.append(f"pin {name} is new")
        elif base[2][name] != new[2][name]:
            faults.append(f"pin {name} differs in direction, use or shape")
    for fault in faults:
        print(f"LEF FAIL: {fault}")

    print(f"size {' x '.join(new[1])} um, {len(new[2])} pins, "
          f"{sum(len(pin['shapes']) for pin in new[2].values())} pin shapes")
    print(f"{'layer':<8}{'obstructions, base':>20}{'new':>8}{'only in base':>14}{'only in new':>13}")
    for layer in sorted(set(base[3]) | set(new[3])):
        before, after = base[3].get(layer, set()), new[3].get(layer, set())
        print(f"{layer:<8}{len(before):>20}{len(after):>8}{len(before - after):>14}{len(after - before):>13}")
    if faults:
        print(f"LEF COMPARE FAILED: {len(faults)} differences in size or pins")
        return 1
    print("LEF COMPARE PASSED: same size and pins, shape for shape")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"LEF COMPARE ERROR: {error}")
        sys.exit(2)
