#!/usr/bin/env python3
"""M6 use of a routed partition's DEF beside its reserved bands.

usage: m6_track_use.py DEF TECH_LEF survey
       m6_track_use.py DEF TECH_LEF grow OUT.tcl
       m6_track_use.py DEF TECH_LEF check
       m6_track_use.py DEF TECH_LEF same RELEASED_DEF

survey  for each band edge, the nets whose M6 shapes lie within the wide-metal
        spacing of the band grown by one track there, their clock use and M6
        length, and the distance to the nearest M6 signal pin
grow    writes each band's blockage grown at both edges to the wide-metal
        spacing from the nearest M6 shape of the partition, as a Tcl list of
        {low high new_low new_high} in database units
check   fails where an M6 shape of the partition comes within the wide-metal
        spacing of a band's blockage
same    fails where the DEF differs from the released one in anything but its
        M6 blockages
"""
import re
import sys

LAYER = "M6"


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no {name} section")
    return match.group(1)


def entries(body):
    return body.split("\n    - ")[1:]


def layer_rules(lef_text):
    match = re.search(rf"^LAYER {LAYER}\b(.*?)^END {LAYER}", lef_text, re.S | re.M)
    if not match:
        raise SystemExit(f"no layer {LAYER} in the technology LEF")
    layer = match.group(1)
    pitch = round(float(re.search(r"\bPITCH ([\d.]+)", layer).group(1)) * 1000)
    width = round(float(re.search(r"\bWIDTH ([\d.]+)", layer).group(1)) * 1000)
    # the spacing table's last row holds beside a wide shape, such as a band's blockage
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*;", layer)
    if not table:
        raise SystemExit(f"no spacing table on {LAYER}")
    wide_space = round(float(table.group(0).split()[-2]) * 1000)
    return pitch, width, wide_space


def via_shapes(lef_text, def_text):
    shapes = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", lef_text, re.S | re.M):
        current = None
        for line in match.group(0).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == LAYER:
                shapes.setdefault(match.group(1), []).append(tuple(round(float(v) * 1000) for v in words[1:5]))
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    for entry in entries(vias.group(1)) if vias else []:
        name = entry.split()[0]
        for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if rect.group(1) == LAYER:
                shapes.setdefault(name, []).append(tuple(int(rect.group(i)) for i in range(2, 6)))
        rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if rule and LAYER in rule.groups():
            shapes[name] = None
    return shapes


def route_shapes(name, entry, vias, half_width, special):
    """M6 shapes of one net's routing: paths, patches and vias."""
    shapes = []
    for segment in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", entry)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", segment)
        if not tokens or not re.fullmatch(r"M\d+|Pad|V\d+", tokens[0]):
            continue
        layer = tokens[0]
        half = half_width
        index = 1
        if special:
            half = int(tokens[1]) // 2
            index = 2
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if point is not None and layer == LAYER:
                    x1, x2 = sorted((point[0], new[0]))
                    y1, y2 = sorted((point[1], new[1]))
                    extension = 0 if special else half
                    if x1 == x2:
                        shapes.append((x1 - half, y1 - extension, x2 + half, y2 + extension))
                    else:
                        shapes.append((x1 - extension, y1 - half, x2 + extension, y2 + half))
                point = new
                index = close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
                if layer == LAYER:
                    shapes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 7
            elif token in vias:
                if vias[token] is None:
                    if special:
                        # generated supply vias stand inside their straps
                        index += 1
                        continue
                    raise SystemExit(f"net {name}: via {token} on {LAYER} is given by a rule, which this script does not read")
                for dx1, dy1, dx2, dy2 in vias[token]:
                    shapes.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                index += 1
            elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif token.startswith("+") or token == ";":
                break
            else:
                index += 1
    return shapes


def read_design(def_path, lef_path):
    def_text = open(def_path).read()
    lef_text = open(lef_path).read()
    pitch, width, wide_space = layer_rules(lef_text)
    vias = via_shapes(lef_text, def_text)
    nets = {}
    for entry in entries(section(def_text, "NETS")):
        name = entry.split()[0]
        shapes = route_shapes(name, entry, vias, width // 2, False)
        if shapes:
            nets[name] = ("+ USE CLOCK" in entry, shapes)
    supply = []
    for entry in entries(section(def_text, "SPECIALNETS")):
        supply += route_shapes(entry.split()[0], entry, vias, width // 2, True)
    if not supply:
        raise SystemExit(f"no {LAYER} supply wire read")
    pins = []
    signal_pins = []
    for entry in entries(section(def_text, "PINS")):
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        for rect in re.finditer(rf"\+ LAYER {LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if place.group(3) != "N":
                raise SystemExit(f"pin {entry.split()[0]}: orientation {place.group(3)} is not read")
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(v) for v in rect.groups())
            pins.append((x + x1, y + y1, x + x2, y + y2))
            if "+ USE SIGNAL" in entry:
                signal_pins.append(y)
    bands = sorted((int(m.group(2)), int(m.group(4))) for m in re.finditer(
        rf"- LAYER {LAYER} RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section(def_text, "BLOCKAGES")))
    if not bands:
        raise SystemExit(f"no {LAYER} blockages")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    return {"pitch": pitch, "width": width, "space": wide_space, "nets": nets, "supply": supply,
            "pins": pins, "signal_pins": signal_pins, "bands": bands, "die": tuple(int(v) for v in die.groups())}


def near(shapes, low, high, space):
    return [s for s in shapes if s[3] > low - space and s[1] < high + space]


def survey(design):
    pitch, space = design["pitch"], design["space"]
    print(f"{LAYER}: pitch {pitch}, width {design['width']}, beside a wide shape {space}; "
          f"{len(design['bands'])} bands, {len(design['signal_pins'])} signal pins, {len(design['nets'])} nets")
    for low, high in design["bands"]:
        for side, grown in (("south", (low - pitch, low)), ("north", (high, high + pitch))):
            found = []
            for name, (clock, shapes) in design["nets"].items():
                hit = near(shapes, grown[0], grown[1], space)
                if hit:
                    found.append((name, clock, sum(s[2] - s[0] for s in hit)))
            pin = min((abs(p - (grown[0] + grown[1]) / 2) for p in design["signal_pins"]), default=-1)
            names = " ".join(f"{n}{'(clock)' if c else ''}:{length / 1000:.2f}" for n, c, length in sorted(found))
            print(f"band {low}-{high} {side}: {len(found)} nets, {sum(1 for f in found if f[1])} clock, "
                  f"nearest pin {pin / 1000:.2f} um; {names}")


def all_shapes(design):
    shapes = [s for _, net_shapes in design["nets"].values() for s in net_shapes]
    return shapes + design["supply"] + design["pins"]


def grow(design, out_path):
    space = design["space"]
    shapes = all_shapes(design)
    spans = []
    for low, high in design["bands"]:
        inside = near(shapes, low, high, space)
        if inside:
            raise SystemExit(f"band {low}-{high}: {len(inside)} shapes within {space} of it")
        below = max((s[3] for s in shapes if s[3] <= low), default=design["die"][1] - space)
        above = min((s[1] for s in shapes if s[1] >= high), default=design["die"][3] + space)
        spans.append((low, high, below + space, above - space))
        print(f"band {low}-{high}: grown to {below + space}-{above - space}, "
              f"{low - below - space} and {above - space - high} of room")
    with open(out_path, "w") as out:
        out.write("# generated by scripts/m6_track_use.py from the released final DEF\n")
        out.write("set grown_bands {\n")
        for span in spans:
            out.write("    {%d %d %d %d}\n" % span)
        out.write("}\n")


def check(design):
    space = design["space"]
    shapes = all_shapes(design)
    failed = 0
    for low, high in design["bands"]:
        inside = near(shapes, low, high, space)
        names = sorted(n for n, (_, s) in design["nets"].items() if near(s, low, high, space))
        print(f"band {low}-{high}: {len(inside)} shapes within {space}, nets {' '.join(names) or 'none'}")
        failed += len(inside) > 0
    print(f"m6 bands: {len(design['bands'])} checked, {failed} with a shape within the wide-metal spacing: "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def without_bands(path):
    lines = []
    for line in open(path):
        if line.strip().startswith(f"- LAYER {LAYER} RECT") or line.startswith("BLOCKAGES "):
            continue
        lines.append(line)
    return lines


def same(def_path, released_path):
    revised = without_bands(def_path)
    released = without_bands(released_path)
    for number, (a, b) in enumerate(zip(revised, released), 1):
        if a != b:
            print(f"differs at line {number} without the {LAYER} blockages: {a.strip()[:100]} | {b.strip()[:100]}")
            print("m6 same: FAIL")
            return 1
    if len(revised) != len(released):
        print(f"{len(revised)} lines against {len(released)} without the {LAYER} blockages")
        print("m6 same: FAIL")
        return 1
    print(f"m6 same: {len(revised)} lines equal to the released DEF but for its {LAYER} blockages: PASS")
    return 0


def main():
    words = {"survey": 4, "grow": 5, "check": 4, "same": 5}
    if len(sys.argv) < 4 or words.get(sys.argv[3]) != len(sys.argv):
        raise SystemExit(__doc__)
    if sys.argv[3] == "same":
        sys.exit(same(sys.argv[1], sys.argv[4]))
    design = read_design(sys.argv[1], sys.argv[2])
    if sys.argv[3] == "survey":
        survey(design)
    elif sys.argv[3] == "grow":
        grow(design, sys.argv[4])
    else:
        sys.exit(check(design))


if __name__ == "__main__":
    main()
