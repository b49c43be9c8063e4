#!/usr/bin/env python3
"""Cells of a flat gate-level netlist counted by threshold voltage."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIVE = re.compile(r"^\s*`[^\n]*", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor",
    "parameter", "localparam", "defparam", "integer", "genvar",
}


class NetlistError(Exception):
    pass


def statements(text):
    tokens = TOKEN.findall(DIRECTIVE.sub("", COMMENT.sub(" ", text)))
    statement = []
    for token in tokens:
        if token == "endmodule":
            if statement:
                raise NetlistError(f"statement not closed before endmodule: {' '.join(statement[:4])}")
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"netlist ends inside a statement: {' '.join(statement[:4])}")


def count_masters(path):
    with open(path) as handle:
        text = handle.read()
    modules = []
    masters = {}
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        first = statement[0]
        if first == "module":
            if inside:
                raise NetlistError(f"module {statement[1]} opens inside module {modules[-1]}")
            modules.append(statement[1])
            inside = True
        elif first == "endmodule":
            inside = False
        elif not inside:
            raise NetlistError(f"statement outside a module: {' '.join(statement[:4])}")
        elif first not in KEYWORDS:
            if len(statement) < 3 or "(" not in statement:
                raise NetlistError(f"unparsed statement: {' '.join(statement[:6])}")
            masters[first] = masters.get(first, 0) + 1
    if not modules:
        raise NetlistError("no module")
    nested = sorted(set(masters) & set(modules))
    if nested:
        raise NetlistError(f"hierarchical netlist, modules instantiated: {', '.join(nested)}")
    return modules, masters


def vt_mix(path):
    modules, masters = count_masters(path)
    logic = {name: 0 for name in THRESHOLDS.values()}
    physical = {name: 0 for name in THRESHOLDS.values()}
    blocks = {}
    unknown = []
    for master, count in sorted(masters.items()):
        found = KIT_CELL.match(master)
        if not found:
            blocks[master] = count
        elif found.group(2) not in THRESHOLDS:
            unknown.append(f"{master} ({count})")
        elif PHYSICAL.match(found.group(1)):
            physical[THRESHOLDS[found.group(2)]] += count
        else:
            logic[THRESHOLDS[found.group(2)]] += count
    if unknown:
        raise NetlistError(f"cells of an unknown threshold: {', '.join(unknown)}")
    total = sum(logic.values())
    if total == 0:
        raise NetlistError("no standard cells")
    return modules, logic, physical, blocks, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        modules, logic, physical, blocks, total = vt_mix(args.netlist)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"vt mix: {args.netlist}: {error}", file=sys.stderr)
        print("vt mix: FAIL", file=sys.stderr)
        return 1

    design = ", ".join(modules)
    print(f"# threshold voltages of {design}, written by scripts/vt_mix.py from its netlist")
    print(f"{'threshold':<10}  {'cells':>8}  {'share':>6}  {'fill, decap, tap':>16}")
    for name, count in logic.items():
        print(f"{name:<10}  {count:8d}  {100.0 * count / total:5.1f}%  {physical[name]:16d}")
    print(f"{'all':<10}  {total:8d}  {100.0:5.1f}%  {sum(physical.values()):16d}")
    if blocks:
        print("macros and blocks: " + ", ".join(f"{name} {count}" for name, count in blocks.items()))
    slvt = logic["SLVT"] + physical["SLVT"]
    if slvt:
        print(f"vt mix: {design}: {slvt} SLVT cells FAIL", file=sys.stderr)
        return 1
    print(f"vt mix: {design}: {total} cells, {100.0 * logic['LVT'] / total:.1f}% LVT, no SLVT cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
