#!/usr/bin/env python3
"""Swaps the places of pnl_data[19] and pnl_data[18], two neighbouring east
pads, so that their wires cross.

usage: bonding_swap.py PADS BROKEN_PADS
"""
import sys

source, target = sys.argv[1:]
with open(source) as stream:
    rows = [line.split("\t") for line in stream.read().splitlines()]
swapped = [index for index, row in enumerate(rows) if row[0] == "pad" and row[3] in ("pnl_data[19]", "pnl_data[18]")]
if len(swapped) != 2:
    sys.exit(f"expected the pads of pnl_data[19] and pnl_data[18] in {source}")
first, second = swapped
rows[first][5:], rows[second][5:] = rows[second][5:], rows[first][5:]
with open(target, "w") as stream:
    stream.write("".join("\t".join(row) + "\n" for row in rows))
print(f"swapped {rows[first][1]} and {rows[second][1]}")
