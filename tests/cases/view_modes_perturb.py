#!/usr/bin/env python3
"""Self-test input for the view comparison: a copy of a timing view with the
first table value of one port raised by 5 ps, or by AMOUNT ns.
usage: view_modes_perturb.py IN_LIB OUT_LIB PIN [AMOUNT]"""
import re
import sys

source, target, pin = sys.argv[1:4]
amount = float(sys.argv[4]) if len(sys.argv) > 4 else 0.005
text = open(source).read()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"no pin {pin} in {source}")
match = re.compile(r'values\("([-0-9.eE+]+)').search(text, start)
if not match:
    sys.exit(f"no values under pin {pin}")
value = float(match.group(1)) + amount
text = text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]
open(target, "w").write(text)
print(f"{pin}: first value {match.group(1)} raised to {value:.5f}")
