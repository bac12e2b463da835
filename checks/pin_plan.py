#!/usr/bin/env python3
# pin plan of a level from the PINS section of its DEF

import argparse
import csv
import sys
from dataclasses import dataclass, field
from decimal import Decimal
from pathlib import Path

EDGES = ("N", "E", "S", "W")

# a shape's offset from the placement point, turned as the DEF orientation says
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


@dataclass
class Port:
    shapes: list = field(default_factory=list)
    status: str = ""
    point: tuple = ()
    orientation: str = ""

    def boxes(self):
        if not self.status or not self.point:
            raise DefError("port without a placement")
        turn = ORIENTATIONS[self.orientation]
        placed = []
        for layer, x0, y0, x1, y1 in self.shapes:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            placed.append((layer, min(xs) + self.point[0], min(ys) + self.point[1],
                           max(xs) + self.point[0], max(ys) + self.point[1]))
        return placed


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)
    edge: str = ""

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")

    def boxes(self):
        return sorted(box for port in self.ports for box in port.boxes())

    def layers(self):
        return "+".join(sorted({box[0] for box in self.boxes()}))

    def center(self):
        boxes = self.boxes()
        x0 = min(box[1] for box in boxes)
        y0 = min(box[2] for box in boxes)
        x1 = max(box[3] for box in boxes)
        y1 = max(box[4] for box in boxes)
        return Decimal(x0 + x1) / 2, Decimal(y0 + y1) / 2


@dataclass
class Layout:
    path: Path
    design: str
    units: int
    die: tuple
    pins: dict

    def microns(self, value):
        return Decimal(value) / self.units

    def signal_pins(self):
        return [pin for pin in self.pins.values() if not pin.supply]

    def supply_pins(self):
        return [pin for pin in self.pins.values() if pin.supply]

    def size(self):
        x0, y0, x1, y1 = self.die
        return f"{self.microns(x1 - x0):f} x {self.microns(y1 - y0):f} um"

    def along(self, pin):
        x, y = pin.center()
        return x if pin.edge in ("N", "S") else y

    def edge_order(self, edge):
        on_edge = [pin for pin in self.signal_pins() if pin.edge == edge]
        return sorted(on_edge, key=lambda pin: (self.along(pin), pin.layers(), pin.name))


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"expected a point at {' '.join(tokens[at:at + 4])!r}")
    return int(tokens[at + 1]), int(tokens[at + 2])


def parse_pin(statement):
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"cannot parse pin statement {statement[:80]!r}")
    pin = Pin(tokens[1])
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {pin.name}: unexpected {tokens[at]!r}")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword == "NET":
            at += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = tokens[at]
            at += 1
        elif keyword == "USE":
            pin.use = tokens[at]
            at += 1
        elif keyword == "PORT":
            port = Port()
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = Port()
                pin.ports.append(port)
            layer = tokens[at]
            at += 1
            if tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x0, y0 = point(tokens, at)
            x1, y1 = point(tokens, at + 4)
            at += 8
            port.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or port.status:
                raise DefError(f"pin {pin.name}: placement without a port of its own")
            port.status = keyword
            port.point = point(tokens, at)
            port.orientation = tokens[at + 4] if at + 4 < len(tokens) else ""
            if port.orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin.name}: unknown orientation {port.orientation!r}")
            at += 5
        else:
            raise DefError(f"pin {pin.name}: unparsed keyword {keyword!r}")
    if any(not port.shapes for port in pin.ports):
        raise DefError(f"pin {pin.name} has a port without a shape")
    if not pin.ports and not pin.supply:
        raise DefError(f"pin {pin.name} is not placed")
    for port in pin.ports:
        port.boxes()
    return pin


def read_def(path):
    path = Path(path)
    try:
        stream = open(path)
    except OSError as error:
        raise DefError(f"missing input {path}: {error.strerror}")
    design = units = die = declared = None
    pins = {}
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DESIGN":
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                corners = " ".join(fields[1:]).rstrip(" ;").split()
                if len(corners) != 8:
                    raise DefError(f"{path}:{number}: die area is not a rectangle")
                (x0, y0), (x1, y1) = point(corners, 0), point(corners, 4)
                die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif fields[0] == "PINS":
                declared = int(fields[1])
                statement = ""
                for number, line in enumerate(stream, number + 1):
                    if line.startswith("END PINS"):
                        break
                    statement += " " + line.strip()
                    if statement.rstrip().endswith(";"):
                        try:
                            pin = parse_pin(statement.strip().rstrip(";"))
                        except (DefError, IndexError, ValueError) as error:
                            raise DefError(f"{path}:{number}: {error}")
                        if pin.name in pins:
                            raise DefError(f"{path}:{number}: pin {pin.name} given twice")
                        pins[pin.name] = pin
                        statement = ""
                else:
                    raise DefError(f"{path}: no END PINS")
                if statement.strip():
                    raise DefError(f"{path}: unparsed lines before END PINS: {statement.strip()[:80]!r}")
                break
    if design is None or units is None or die is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA ahead of the pins")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if len(pins) != declared:
        raise DefError(f"{path}: {len(pins)} pins read, {declared} declared")
    layout = Layout(path, design, units, die, pins)
    for pin in layout.signal_pins():
        pin.edge = edge_of(layout, pin)
    return layout


# the one die edge that a pin's shapes touch
def edge_of(layout, pin):
    x0, y0, x1, y1 = layout.die
    boxes = pin.boxes()
    touched = []
    if max(box[4] for box in boxes) == y1:
        touched.append("N")
    if max(box[3] for box in boxes) == x1:
        touched.append("E")
    if min(box[2] for box in boxes) == y0:
        touched.append("S")
    if min(box[1] for box in boxes) == x0:
        touched.append("W")
    if len(touched) != 1:
        where = " and ".join(touched) if touched else "no"
        raise DefError(f"{layout.path}: pin {pin.name} touches {where} edge of the die")
    return touched[0]


def write_plan(layout, out, source):
    with open(out, "w", newline="") as stream:
        stream.write(f"# generated by checks/pin_plan.py from {source}, {layout.design}, die {layout.size()}\n")
        supplies = sorted(f"{pin.name} {pin.layers() or 'unplaced'}" for pin in layout.supply_pins())
        if supplies:
            stream.write(f"# supply pins, on no edge: {', '.join(supplies)}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "order"])
        for edge in EDGES:
            for order, pin in enumerate(layout.edge_order(edge)):
                x, y = pin.center()
                writer.writerow([pin.name, pin.direction.lower(), edge, pin.layers(),
                                 f"{layout.microns(x):f}", f"{layout.microns(y):f}", order])


def edge_counts(layout):
    counts = {edge: 0 for edge in EDGES}
    for pin in layout.signal_pins():
        counts[pin.edge] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="pin plan of a level from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
    except DefError as error:
        print(f"FAIL {error}")
        return 1
    write_plan(layout, args.csv_file, args.def_file)
    counts = ", ".join(f"{edge} {count}" for edge, count in edge_counts(layout).items())
    print(f"{layout.design}: {len(layout.signal_pins())} signal pins ({counts}), "
          f"{len(layout.supply_pins())} supply pins, die {layout.size()}, written to {args.csv_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
