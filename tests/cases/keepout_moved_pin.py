import sys

# the first shape of the first monitor pin, moved 2 um east
source, destination = sys.argv[1:]
lines = open(source).read().splitlines()
pin = None
moved = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    if pin and pin.startswith("mon") and words[:1] == ["RECT"] and moved is None:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT {x0 + 2:.3f} {y0:.3f} {x1 + 2:.3f} {y1:.3f} ;"
        moved = f"{pin}: {line.strip()} -> {lines[number].strip()}"
if moved is None:
    sys.exit(f"no monitor pin in {source}")
with open(destination, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"moved {moved}")
