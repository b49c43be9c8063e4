#!/usr/bin/env python3
"""M6 use of a routed partition's DEF next to its reserved bands.

For each band edge, the signal nets whose M6 shapes lie on the track that a
band grown by one track pitch at that edge would take, with their clock use,
their M6 length on that track and the distance to the nearest M6 pin.

usage: m6_track_use.py DEF TECH_LEF [--grow] [--layer M6]
"""
import re
import sys

layer_name = "M6"
spacing = None


def read_via_shapes(lef_text, def_text, layer):
    shapes = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", lef_text, re.S | re.M):
        name = match.group(1)
        body = match.group(0)
        current = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                shapes.setdefault(name, []).append((x1, y1, x2, y2))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split("\n    - ")[1:]:
            name = entry.split()[0]
            for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                if rect.group(1) == layer:
                    shapes.setdefault(name, []).append(tuple(int(rect.group(i)) for i in range(2, 6)))
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if rule and layer in (rule.group(1), rule.group(3)):
                shapes[name] = None
    return shapes


def net_shapes(def_text, via_shapes, layer, half_width):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M)
    if not section:
        raise SystemExit("no NETS section")
    nets = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        head = entry.split(None, 1)
        name = head[0]
        clock = "+ USE CLOCK" in entry
        shapes = []
        for segment in re.split(r"\+ ROUTED |\bNEW ", entry)[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", segment)
            seg_layer = tokens[0]
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" and point else int(values[0]) if values[0] != "*" else None
                    y = point[1] if values[1] == "*" and point else int(values[1]) if values[1] != "*" else None
                    new = (x, y)
                    if point is not None and seg_layer == layer:
                        x1, x2 = sorted((point[0], new[0]))
                        y1, y2 = sorted((point[1], new[1]))
                        shapes.append((x1 - half_width, y1 - half_width, x2 + half_width, y2 + half_width))
                    point = new
                    index = close + 1
                elif token == "RECT":
                    values = tokens[index + 2:index + 6]
                    if seg_layer == layer:
                        dx1, dy1, dx2, dy2 = (int(v) for v in values)
                        shapes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    index += 7
                elif token in via_shapes:
                    if via_shapes[token] is None:
                        raise SystemExit(f"net {name}: via {token} on {layer} is given by a rule, which this script does not read")
                    for dx1, dy1, dx2, dy2 in via_shapes[token]:
                        shapes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                    index += 1
                elif token in ("+", ";") or token.startswith("+"):
                    break
                else:
                    index += 1
        if shapes:
            nets[name] = (clock, shapes)
    return nets


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 2:
        raise SystemExit(__doc__)
    def_text = open(args[0]).read()
    lef_text = open(args[1]).read()
    layer = re.search(rf"^LAYER {layer_name}\b(.*?)^END {layer_name}", lef_text, re.S | re.M).group(1)
    pitch = round(float(re.search(r"PITCH ([\d.]+)", layer).group(1)) * 1000)
    width = round(float(re.search(r"\bWIDTH ([\d.]+)", layer).group(1)) * 1000)
    space = round(float(re.search(r"SPACING ([\d.]+)", layer).group(1)) * 1000)
    # the spacing table's last row holds for a wide neighbour such as a band's blockage
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", layer).group(0)
    wide_space = round(float(table.split()[-2]) * 1000)
    blockages = [tuple(int(v) for v in m.groups()) for m in re.finditer(
        rf"- LAYER {layer_name} RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)]
    if not blockages:
        raise SystemExit(f"no {layer_name} blockages")
    pins = []
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M).group(1)
    for entry in pin_section.split("\n    - ")[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if f"+ LAYER {layer_name} " in entry and place and "+ USE SIGNAL" in entry:
            pins.append(int(place.group(2)))
    via_shapes = read_via_shapes(lef_text, def_text, layer_name)
    nets = net_shapes(def_text, via_shapes, layer_name, width // 2)
    print(f"{layer_name}: pitch {pitch}, width {width}, spacing {space}, beside a wide shape {wide_space}; {len(blockages)} blockages, "
          f"{len(pins)} signal pins, {len(nets)} nets with shapes")
    for low, high in sorted((b[1], b[3]) for b in blockages):
        for side, grown in (("south", (low - pitch, low)), ("north", (high, high + pitch))):
            # a shape must keep the spacing from the grown band
            keep_low, keep_high = grown[0] - wide_space, grown[1] + wide_space
            found = []
            for name, (clock, shapes) in nets.items():
                hit = [s for s in shapes if s[3] > keep_low and s[1] < keep_high]
                if hit:
                    length = sum(s[2] - s[0] for s in hit)
                    found.append((name, clock, length))
            pin_distance = min((abs(p - (grown[0] + grown[1]) / 2) for p in pins), default=-1)
            names = " ".join(f"{n}{'(clock)' if c else ''}:{l / 1000:.2f}" for n, c, l in sorted(found))
            print(f"band {low}-{high} {side}: grown {grown[0]}-{grown[1]}, {len(found)} nets, "
                  f"{sum(1 for f in found if f[1])} clock, nearest pin {pin_distance / 1000:.2f} um; {names}")


main()
