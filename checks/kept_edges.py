#!/usr/bin/env python3
# pins of the narrow outline against those of the base

import argparse
import sys

from pin_plan import EDGES, DefError, edge_counts, read_def

EXAMPLES = 5


def describe(layout):
    counts = ", ".join(f"{edge} {count}" for edge, count in edge_counts(layout).items())
    return (f"{layout.path}: {layout.design}, die {layout.size()}, {len(layout.signal_pins())} signal pins "
            f"({counts}), {len(layout.supply_pins())} supply pins")


def compare(base, narrow):
    faults = {}

    def fault(kind, text):
        faults.setdefault(kind, []).append(text)

    if base.design != narrow.design:
        fault("design", f"{base.design} against {narrow.design}")
    if base.units != narrow.units:
        fault("units", f"{base.units} against {narrow.units} per micron")
    # the kept edges themselves: west, south and north stay where they are
    if (base.die[0], base.die[1], base.die[3]) != (narrow.die[0], narrow.die[1], narrow.die[3]):
        fault("die", f"west, south or north edge moved: {base.die} against {narrow.die}")

    base_names = {pin.name for pin in base.signal_pins()}
    narrow_names = {pin.name for pin in narrow.signal_pins()}
    for name in sorted(base_names - narrow_names):
        fault("missing in narrow", name)
    for name in sorted(narrow_names - base_names):
        fault("missing in base", name)
    base_supplies = {pin.name for pin in base.supply_pins()}
    narrow_supplies = {pin.name for pin in narrow.supply_pins()}
    if base_supplies != narrow_supplies:
        fault("supply pins", f"{sorted(base_supplies)} against {sorted(narrow_supplies)}")

    kept = {edge: 0 for edge in EDGES}
    for pin in base.signal_pins():
        other = narrow.pins.get(pin.name)
        if other is None or pin.edge == "E":
            continue
        if other.edge != pin.edge:
            fault("edge changed", f"{pin.name} {pin.edge} -> {other.edge}")
        elif other.boxes() != pin.boxes():
            fault(f"moved on {pin.edge}", f"{pin.name} {shapes(base, pin)} -> {shapes(narrow, other)}")
        else:
            kept[pin.edge] += 1

    base_east = base.edge_order("E")
    narrow_east = [narrow.pins[pin.name] for pin in base_east if pin.name in narrow.pins]
    off_edge = [pin for pin in narrow_east if pin.edge != "E"]
    for pin in off_edge:
        fault("east pin off the narrow east edge", f"{pin.name} on {pin.edge}")
    base_names_east = {pin.name for pin in base_east}
    narrow_order = [pin.name for pin in narrow.edge_order("E") if pin.name in base_names_east]
    base_order = [pin.name for pin in base_east if pin.name in set(narrow_order)]
    for position, (expected, found) in enumerate(zip(base_order, narrow_order)):
        if expected != found:
            fault("east order", f"position {position}: {found} where the base has {expected}")
    for pin in narrow_east:
        base_pin = base.pins[pin.name]
        if pin.layers() != base_pin.layers():
            fault("east layer", f"{pin.name} {base_pin.layers()} -> {pin.layers()}")
        elif size(pin) != size(base_pin):
            fault("east shape", f"{pin.name} {size(base_pin)} -> {size(pin)} database units")
    kept["E"] = len(narrow_east) - len(off_edge)
    same_y = sum(1 for pin in narrow_east if pin.center()[1] == base.pins[pin.name].center()[1])
    return faults, kept, same_y


def shapes(layout, pin):
    return " ".join(f"{layer} ({layout.microns(x0):f} {layout.microns(y0):f}) ({layout.microns(x1):f} {layout.microns(y1):f})"
                    for layer, x0, y0, x1, y1 in pin.boxes())


def size(pin):
    return [(layer, x1 - x0, y1 - y0) for layer, x0, y0, x1, y1 in pin.boxes()]


def main():
    parser = argparse.ArgumentParser(description="kept edges of the narrow outline")
    parser.add_argument("base_def")
    parser.add_argument("narrow_def")
    args = parser.parse_args()
    try:
        base = read_def(args.base_def)
        narrow = read_def(args.narrow_def)
    except DefError as error:
        print(f"FAIL {error}")
        return 1
    print(f"base   {describe(base)}")
    print(f"narrow {describe(narrow)}")

    faults, kept, same_y = compare(base, narrow)
    counts = edge_counts(base)
    for edge, name in (("N", "north"), ("S", "south"), ("W", "west")):
        print(f"{name}: {kept[edge]} of {counts[edge]} pins with the same layer, shape and coordinates")
    print(f"east: {kept['E']} of {counts['E']} pins on the narrow east edge, "
          f"order and layers {'kept' if not any(kind.startswith('east') for kind in faults) else 'changed'}, "
          f"{same_y} at the base y")
    for kind, texts in faults.items():
        print(f"  {kind}: {len(texts)}")
        for text in texts[:EXAMPLES]:
            print(f"    {text}")
    total = sum(len(texts) for texts in faults.values())
    if total:
        print(f"FAIL kept edges: {total} faults")
        return 1
    print(f"PASS kept edges: {sum(kept.values())} pins held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
