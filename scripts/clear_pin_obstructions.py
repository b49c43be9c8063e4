#!/usr/bin/env python3
"""Cut a block abstract's obstructions back from its signal pins.

The abstract writer bloats and merges the block's own wires into obstructions,
and along a dense pin edge they grow over the pins on the pins' own layer. The
parent's router then finds no way into a pin that does not short the block.
Each signal pin is given its layer's spacing on every side, and the clearance
runs out to the block's edge, so that the parent reaches the pin from outside.
"""
import re
import sys

RECT = re.compile(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;")


def subtract(box, cut):
    """Pieces of box outside cut, all rectangles."""
    x1, y1, x2, y2 = box
    c1, d1, c2, d2 = cut
    if c1 >= x2 or c2 <= x1 or d1 >= y2 or d2 <= y1:
        return [box]
    pieces = []
    if d1 > y1:
        pieces.append((x1, y1, x2, d1))
    if d2 < y2:
        pieces.append((x1, d2, x2, y2))
    low, high = max(y1, d1), min(y2, d2)
    if c1 > x1:
        pieces.append((x1, low, c1, high))
    if c2 < x2:
        pieces.append((c2, low, x2, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def read_size(lines):
    for line in lines:
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found:
            return round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)
    sys.exit("clear_pin_obstructions: no SIZE in the abstract")


def signal_pins(lines):
    pins, name, layer, supply = {}, None, None, False
    for line in lines:
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            name, layer, supply = found.group(1), None, False
            continue
        if name is None:
            continue
        if re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line):
            supply = True
        if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
            name = None
            continue
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect and not supply and layer:
            box = tuple(round(float(value) * 1000) for value in rect.groups()[1:])
            pins.setdefault(layer, []).append(box)
    return pins


def main():
    source, target = sys.argv[1], sys.argv[2]
    spacing = {}
    for item in sys.argv[3:]:
        layer, value = item.split("=")
        spacing[layer] = round(float(value) * 1000)
    if not spacing:
        sys.exit("clear_pin_obstructions: no layer=spacing given")
    with open(source) as handle:
        lines = handle.readlines()
    width, height = read_size(lines)
    pins = signal_pins(lines)
    missing = [layer for layer in spacing if not pins.get(layer)]
    if missing:
        sys.exit(f"clear_pin_obstructions: no signal pin on {', '.join(missing)} in {source}")

    # clearances: the pin grown by the spacing, and stretched to the edge it touches
    cuts = {}
    for layer, gap in spacing.items():
        for x1, y1, x2, y2 in pins[layer]:
            box = [x1 - gap, y1 - gap, x2 + gap, y2 + gap]
            if x2 >= width:
                box[2] = width
            if x1 <= 0:
                box[0] = 0
            if y2 >= height:
                box[3] = height
            if y1 <= 0:
                box[1] = 0
            cuts.setdefault(layer, []).append(tuple(box))

    out, in_obs, layer, cut_count = [], False, None, 0
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        if in_obs:
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
            rect = RECT.match(line)
            if rect and layer in cuts:
                pieces = [tuple(round(float(value) * 1000) for value in rect.groups()[1:])]
                for cut in cuts[layer]:
                    if cut[0] >= max(p[2] for p in pieces) or cut[2] <= min(p[0] for p in pieces):
                        continue
                    pieces = [part for piece in pieces for part in subtract(piece, cut)]
                if len(pieces) != 1 or pieces[0] != tuple(round(float(v) * 1000) for v in rect.groups()[1:]):
                    cut_count += 1
                for piece in pieces:
                    out.append(rect.group(1) + "RECT  " + " ".join(f"{value / 1000:.3f}" for value in piece) + " ;\n")
                continue
        out.append(line)
    # no obstruction may be left over a pin's clearance
    left, layer, in_obs = 0, None, False
    for line in out:
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        found = LAYER.match(line)
        if in_obs and found:
            layer = found.group(1)
        rect = RECT.match(line)
        if in_obs and rect and layer in cuts:
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in rect.groups()[1:])
            left += sum(1 for c in cuts[layer] if c[0] < x2 and c[2] > x1 and c[1] < y2 and c[3] > y1)
    if left:
        sys.exit(f"clear_pin_obstructions: {left} obstructions still cover a pin's clearance")
    with open(target, "w") as handle:
        handle.writelines(out)
    counts = ", ".join(f"{len(pins[layer])} on {layer}" for layer in spacing)
    print(f"clear_pin_obstructions: {cut_count} obstructions cut back from the signal pins ({counts})")


if __name__ == "__main__":
    main()
