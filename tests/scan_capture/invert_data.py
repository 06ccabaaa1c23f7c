import re
import sys
from pathlib import Path

netlist, instance, output = sys.argv[1:]
text = Path(netlist).read_text()

start = text.find(f" \\{instance} ")
if start < 0:
    sys.exit(f"instance {instance} not found in {netlist}")
end = text.find(");", start)
cell = text[start:end]
data = re.search(r"\.D\(([^()]*)\)", cell)
if not data:
    sys.exit(f"instance {instance} has no D pin")

# the inverter goes ahead of the flop, and its net ahead of both
net = data.group(1)
inverted = "scan_capture_broken_d"
broken = cell[:data.start(1)] + inverted + cell[data.end(1):]
inverter = f" wire {inverted};\n sg13g2_inv_1 scan_capture_broken_inverter (.A({net}), .Y({inverted}));\n"
line = text.rfind("\n", 0, start) + 1
text = text[:line] + inverter + text[line:start] + broken + text[end:]
Path(output).write_text(text)
print(f"inverted D of {instance} (was {net.strip()})")
