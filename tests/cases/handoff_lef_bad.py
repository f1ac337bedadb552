import sys

# an abstract with one signal pin a track off, no M3 obstruction and VDD moved down to M8
source, target = sys.argv[1], sys.argv[2]
block = None
layer = None
moved = dropped = lowered = 0
lines = []
for line in open(source):
    words = line.split()
    if words[:1] == ["PIN"]:
        block = words[1]
    elif words[:1] == ["OBS"]:
        block = "OBS"
    elif words[:1] == ["LAYER"]:
        layer = words[1]
        if block == "OBS" and layer == "M3":
            dropped += 1
            continue
        if block == "VDD" and layer == "M9":
            line = line.replace("M9", "M8")
            lowered += 1
    elif words[:1] == ["RECT"]:
        if block == "OBS" and layer == "M3":
            continue
        if block == "desc_valid" and not moved:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            line = f"        RECT  {x1:g} {y1 + 0.144:g} {x2:g} {y2 + 0.144:g} ;\n"
            moved += 1
    lines.append(line)
if not (moved and dropped and lowered):
    sys.exit(f"{source}: damage not applied (pin {moved}, obstruction {dropped}, supply {lowered})")
open(target, "w").writelines(lines)
print("desc_valid moved a track, M3 obstruction dropped, VDD moved to M8")
