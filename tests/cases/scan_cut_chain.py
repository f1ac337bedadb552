import re
import sys

# cut the scan input of one flop in the middle of the netlist
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if not inputs:
    sys.exit("no scan inputs to cut")
middle = inputs[len(inputs) // 2]
print(f"cut scan input net {middle.group(1)} at offset {middle.start()}")
open(target, "w").write(text[:middle.start()] + ".SI()" + text[middle.end():])
