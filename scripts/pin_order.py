#!/usr/bin/env python3
"""Pin order of a placed block from the PINS section of its DEF."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")

# DEF orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# clockwise from the north-west corner
EDGE_ORDER = {"north": 0, "east": 1, "south": 2, "west": 3}


class DefError(Exception):
    pass


def read_sections(path):
    header = {}
    pins_text = None
    declared = None
    with open(path) as handle:
        collecting = False
        lines = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if collecting:
                if words[:2] == ["END", "PINS"]:
                    pins_text = " ".join(lines)
                    break
                lines.append(line)
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header[words[0]] = words
            elif words[0] == "PINS":
                declared = int(words[1])
                collecting = True
    if pins_text is None:
        raise DefError("no PINS section" if declared is None else "PINS section has no END PINS")
    return header, declared, pins_text


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"point expected near '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        index += 2
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index].lower()
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = point(tokens, index)
                points.append((x, y))
                if keyword == "VIA":
                    break
            if not points:
                raise DefError(f"pin {pin['name']}: {keyword} {layer} has no points")
            port["shapes"].append((layer, points))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, index = point(tokens, index)
            port["place"] = (x, y, tokens[index])
            index += 1
    return pin


def parse_pins(text):
    tokens = TOKEN.findall(text)
    pins = []
    start = None
    for index, token in enumerate(tokens):
        if token == "-" and start is None:
            start = index
        elif token == ";" or token.endswith(";"):
            if start is None:
                raise DefError(f"statement without a pin near token {index}")
            statement = tokens[start:index]
            if token != ";":
                statement.append(token[:-1])
            pins.append(parse_pin(statement))
            start = None
    if start is not None:
        raise DefError(f"pin {tokens[start + 1]} is not closed by ';'")
    return pins


def port_box(name, port):
    if port["place"] is None:
        raise DefError(f"pin {name} is not placed")
    if not port["shapes"]:
        raise DefError(f"pin {name} has no layer")
    x0, y0, orientation = port["place"]
    if orientation not in ORIENTATIONS:
        raise DefError(f"pin {name} has an unknown orientation {orientation}")
    turn = ORIENTATIONS[orientation]
    xs, ys, layers = [], [], []
    for layer, points in port["shapes"]:
        if layer not in layers:
            layers.append(layer)
        for x, y in points:
            tx, ty = turn(x, y)
            xs.append(x0 + tx)
            ys.append(y0 + ty)
    return min(xs), min(ys), max(xs), max(ys), layers


def edge_of(name, box, die):
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    if x1 < dx1 or y1 < dy1 or x2 > dx2 or y2 > dy2:
        raise DefError(f"pin {name} reaches outside the die")
    edges = [edge for edge, touches in (("west", x1 == dx1), ("east", x2 == dx2),
                                         ("south", y1 == dy1), ("north", y2 == dy2)) if touches]
    if not edges:
        raise DefError(f"pin {name} touches no edge of the die")
    if len(edges) > 1:
        raise DefError(f"pin {name} touches the {' and '.join(edges)} edges")
    return edges[0]


def die_box(header):
    words = header.get("DIEAREA")
    if words is None:
        raise DefError("no DIEAREA")
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if len(numbers) < 4 or len(numbers) % 2:
        raise DefError("DIEAREA has no rectangle")
    xs, ys = numbers[0::2], numbers[1::2]
    if len(numbers) > 4 and (len(set(xs)) != 2 or len(set(ys)) != 2):
        raise DefError("DIEAREA is not a rectangle")
    return min(xs), min(ys), max(xs), max(ys)


def pin_table(path):
    header, declared, text = read_sections(path)
    if "UNITS" not in header:
        raise DefError("no UNITS DISTANCE MICRONS")
    dbu = int(header["UNITS"][3])
    design = header["DESIGN"][1] if "DESIGN" in header else "?"
    die = die_box(header)
    pins = parse_pins(text)
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")

    rows = []
    supplies = []
    errors = []
    for pin in pins:
        if not pin["ports"]:
            errors.append(f"pin {pin['name']} has no layer")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for port in pin["ports"] for layer, _ in port["shapes"]})
            shapes = sum(len(port["shapes"]) for port in pin["ports"])
            ports = len(pin["ports"])
            supplies.append(f"{pin['name']} ({ports} {'port' if ports == 1 else 'ports'}, {shapes} shapes on "
                            f"{', '.join(layers) or 'no layer'})")
            continue
        if pin["direction"] is None:
            errors.append(f"pin {pin['name']} has no direction")
            continue
        for port in pin["ports"]:
            try:
                x1, y1, x2, y2, layers = port_box(pin["name"], port)
                edge = edge_of(pin["name"], (x1, y1, x2, y2), die)
            except DefError as error:
                errors.append(str(error))
                continue
            rows.append((pin["name"], pin["direction"], edge, "/".join(layers),
                         (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu))
    if errors:
        raise DefError("\n".join(errors))
    if not rows:
        raise DefError("no signal pins")

    def along(row):
        edge, x, y = row[2], row[4], row[5]
        return EDGE_ORDER[edge], {"north": x, "east": -y, "south": -x, "west": y}[edge], row[0]

    rows.sort(key=along)
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGE_ORDER}
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    lines = [
        f"# pin order of {design}, written by scripts/pin_order.py from its DEF",
        f"# die {width:.3f} x {height:.3f} um, {len(rows)} signal pins, clockwise from the north-west corner: "
        + ", ".join(f"{edge} {count}" for edge, count in counts.items()),
    ]
    if supplies:
        lines.append("# supply pins over the die, on no edge: " + ", ".join(supplies))
    name_width = max(len("port"), max(len(row[0]) for row in rows))
    layer_width = max(len("layer"), max(len(row[3]) for row in rows))
    lines.append(f"{'port':<{name_width}}  direction  edge   {'layer':<{layer_width}}  {'x (um)':>10}  {'y (um)':>10}")
    for name, direction, edge, layer, x, y in rows:
        lines.append(f"{name:<{name_width}}  {direction:<9}  {edge:<5}  {layer:<{layer_width}}  {x:10.3f}  {y:10.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out", nargs="?", help="table file; standard output if left out")
    args = parser.parse_args()
    try:
        table = pin_table(args.def_file)
    except (OSError, ValueError, IndexError, DefError) as error:
        for line in str(error).splitlines():
            print(f"pin_order: {args.def_file}: {line}", file=sys.stderr)
        print("pin_order: FAIL", file=sys.stderr)
        return 1
    if args.out is None:
        sys.stdout.write(table)
    else:
        partial = args.out + ".partial"
        with open(partial, "w") as handle:
            handle.write(table)
        os.replace(partial, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
