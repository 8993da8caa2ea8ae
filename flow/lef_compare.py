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


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# Notch pins stand 0.1 um off the notch, so a notch edge reaches 0.2 um.
EDGE_REACH = 0.2
EDGES = ["south", "west", "north", "east", "notch_south", "notch_west"]
TOLERANCE = 1e-6


def edges_of(rectangle, size, notch):
    """Edges of the L that a pin shape stands on, each with the position of
    the shape's centre along it."""
    x0, y0, x1, y1 = rectangle
    width, height = size
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    found = []
    if abs(y0) < TOLERANCE:
        found.append(("south", centre_x))
    if abs(x0) < TOLERANCE:
        found.append(("west", centre_y))
    if abs(y1 - height) < TOLERANCE:
        found.append(("north", centre_x))
    if abs(x1 - width) < TOLERANCE:
        found.append(("east", centre_y))
    notch_x, notch_y = notch
    if -TOLERANCE <= notch_y - y1 <= EDGE_REACH and notch_x <= centre_x <= width:
        found.append(("notch_south", centre_x))
    if -TOLERANCE <= notch_x - x1 <= EDGE_REACH and notch_y <= centre_y <= height:
        found.append(("notch_west", centre_y))
    return found


def pin_places(abstract, notch, label, faults):
    """Edge and position of every signal pin, and the edges that the shapes
    of every supply pin touch."""
    size = tuple(float(value) for value in abstract[1])
    signal, supply = {}, {}
    for name, pin in abstract[2].items():
        shapes = [(layer, tuple(float(value) for value in rectangle)) for layer, rectangle in pin["shapes"]]
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = sorted({edge for _, rectangle in shapes for edge, _ in edges_of(rectangle, size, notch)})
            continue
        places = {(edge, round(position, 4)) for _, rectangle in shapes for edge, position in edges_of(rectangle, size, notch)}
        if len({edge for edge, _ in places}) != 1:
            where = " and ".join(sorted({edge for edge, _ in places})) or "no edge"
            faults.append(f"pin {name} of the {label} lies on {where}")
            continue
        edge = next(iter(places))[0]
        signal[name] = (edge, min(position for _, position in places))
    return signal, supply


def order_by_edge(signal):
    order = {edge: [] for edge in EDGES}
    for name, (edge, position) in sorted(signal.items(), key=lambda item: (item[1][1], item[0])):
        order[edge].append(name)
    return order


def compare_pin_order(base, new, base_notch, new_notch):
    """Same pin names, directions, uses and layers, on the same edges of the
    L and in the same order along each; sizes and positions may differ."""
    faults = []
    for name in sorted(set(base[2]) | set(new[2])):
        if name not in new[2]:
            faults.append(f"pin {name} is missing")
        elif name not in base[2]:
            faults.append(f"pin {name} is new")
        else:
            for key in ("direction", "use"):
                if base[2][name][key] != new[2][name][key]:
                    faults.append(f"pin {name} has {key} {new[2][name][key]}, the base {base[2][name][key]}")
            base_layers = sorted({layer for layer, _ in base[2][name]["shapes"]})
            new_layers = sorted({layer for layer, _ in new[2][name]["shapes"]})
            if base_layers != new_layers:
                faults.append(f"pin {name} is on {' '.join(new_layers)}, the base on {' '.join(base_layers)}")

    base_signal, base_supply = pin_places(base, base_notch, "base", faults)
    new_signal, new_supply = pin_places(new, new_notch, "new abstract", faults)
    for name in sorted(set(base_signal) & set(new_signal)):
        if base_signal[name][0] != new_signal[name][0]:
            faults.append(f"pin {name} lies on the {new_signal[name][0]} edge, the base's on the {base_signal[name][0]} edge")
    for name in sorted(set(base_supply) & set(new_supply)):
        if base_supply[name] != new_supply[name]:
            faults.append(f"supply pin {name} reaches the edges {' '.join(new_supply[name])}, "
                          f"the base {' '.join(base_supply[name])}")

    base_order, new_order = order_by_edge(base_signal), order_by_edge(new_signal)
    rows = []
    for edge in EDGES:
        before, after = base_order[edge], new_order[edge]
        verdict = "same"
        if before != after:
            index = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            verdict = f"differs from pin {index + 1}"
            faults.append(f"the {edge} edge differs from its pin {index + 1}: "
                          f"{after[index] if index < len(after) else 'nothing'} where the base has "
                          f"{before[index] if index < len(before) else 'nothing'}")
        rows.append((edge, len(before), len(after), verdict))

    print(f"macro {new[0]}, size {' x '.join(new[1])} um, notch at {new_notch[0]:g}, {new_notch[1]:g}; "
          f"base {base[0]}, size {' x '.join(base[1])} um, notch at {base_notch[0]:g}, {base_notch[1]:g}")
    print(f"{'edge':<13}{'pins, base':>11}{'new':>6}  order")
    for edge, before, after, verdict in rows:
        print(f"{edge:<13}{before:>11}{after:>6}  {verdict}")
    for name in sorted(new_supply):
        print(f"supply {name}: edges {' '.join(new_supply[name])}, layers "
              f"{' '.join(sorted({layer for layer, _ in new[2][name]['shapes']}))}")
    for fault in faults:
        print(f"LEF FAIL: {fault}")
    if faults:
        print(f"PIN ORDER FAILED: {len(faults)} differences in pins, edges or order")
        return 1
    print(f"PIN ORDER PASSED: {len(new_signal)} signal and {len(new_supply)} supply pins with the same names, "
          "directions and layers, on the same edges and in the same order along each")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the block abstract of two releases.")
    parser.add_argument("base", help="LEF of the earlier release")
    parser.add_argument("new", help="LEF of the later release")
    parser.add_argument("--pin-order", action="store_true",
                        help="compare pin names, directions, layers, edges and order only, not sizes and positions")
    parser.add_argument("--base-notch", type=float, nargs=2, metavar=("X", "Y"),
                        help="lower-left corner of the base's notch, in um")
    parser.add_argument("--new-notch", type=float, nargs=2, metavar=("X", "Y"),
                        help="lower-left corner of the new notch, in um")
    args = parser.parse_args()

    base = read_abstract(args.base)
    new = read_abstract(args.new)
    if args.pin_order:
        if not args.base_notch or not args.new_notch:
            raise ValueError("--pin-order needs --base-notch and --new-notch")
        return compare_pin_order(base, new, args.base_notch, args.new_notch)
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
