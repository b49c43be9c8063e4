#!/usr/bin/env python3
"""The start cells that the ECO's patch removed, as the [frozen] exception of its sign-off configuration."""

import sys

names = [line.strip() for line in open(sys.argv[1]) if line.strip()]
if not names:
    sys.exit("eco removed: the patch removed no cell, so the list would be empty")
print("# written by `make eco-removed-list` (scripts/eco_removed.py) from the patch step's removed_cells.txt")
print("[frozen]")
print("except = [")
for name in names:
    print(f'    "{name}",')
print("]")
