#!/usr/bin/env python3
"""Give each supply strap pin of a block abstract as pieces of about one given length.

The top's drop analysis draws a block's current at the middle of each of its
supply pin shapes, so a strap given whole takes the block's share at one point.
In pieces one lower-strap pitch long, the current enters where the block's own
straps below feed it.
"""
import re
import sys


def split(lines, nets, layer, piece):
    out, net, current_layer = [], None, None
    for line in lines:
        pin = re.match(r"\s*PIN\s+(\S+)", line)
        if pin:
            net = pin.group(1) if pin.group(1) in nets else None
        elif re.match(r"\s*END\s+(\S+)", line) and net and line.split()[1] == net:
            net = None
        found = re.match(r"(\s*)LAYER\s+(\S+)\s*;", line)
        if found:
            current_layer = found.group(2)
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if net and rect and current_layer == layer:
            indent = rect.group(1)
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in rect.groups()[1:])
            horizontal = x2 - x1 >= y2 - y1
            low, high = (x1, x2) if horizontal else (y1, y2)
            count = max(1, round((high - low) / (piece * 1000)))
            edges = [low + (high - low) * index // count for index in range(count + 1)]
            for start, end in zip(edges, edges[1:]):
                box = (start, y1, end, y2) if horizontal else (x1, start, x2, end)
                out.append(indent + "RECT  " + " ".join(f"{value / 1000:.3f}" for value in box) + " ;\n")
            continue
        out.append(line)
    return out


def main():
    source, target, layer, piece = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    nets = sys.argv[5:] or ["VDD", "VSS"]
    with open(source) as handle:
        lines = handle.readlines()
    result = split(lines, set(nets), layer, piece)
    pieces = sum(1 for line in result if "RECT" in line) - sum(1 for line in lines if "RECT" in line)
    if pieces <= 0:
        sys.exit(f"split_supply_pins: no {layer} supply strap of {', '.join(nets)} found in {source}")
    with open(target, "w") as handle:
        handle.writelines(result)
    print(f"split_supply_pins: {pieces} pieces added to the {layer} straps of {', '.join(nets)}")


if __name__ == "__main__":
    main()
