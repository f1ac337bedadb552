import re
import sys

# a netlist with the inputs of one AND gate swapped and one buffer on a cell that no library has
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

gate = re.search(r" AND2x2_ASAP7_75t_R (\S+) +\(\.A\(([^)]+)\),\s*\.B\(([^)]+)\)", text)
if not gate:
    sys.exit(f"{source}: no AND2x2 gate")
swapped = gate.group(0).replace(f".A({gate.group(2)})", "\0").replace(f".B({gate.group(3)})", f".A({gate.group(3)})")
swapped = swapped.replace("\0", f".B({gate.group(2)})")
text = text[:gate.start()] + swapped + text[gate.end():]

text, count = re.subn(r" BUFx2_ASAP7_75t_R ", " BUFx2_MISSING_CELL ", text, count=1)
if not count:
    sys.exit(f"{source}: no BUFx2 buffer")
open(target, "w").write(text)
print(f"inputs of {gate.group(1)} swapped, one buffer on BUFx2_MISSING_CELL")
