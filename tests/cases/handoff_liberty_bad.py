import re
import sys

# a view whose first table of desc_valid (a hold constraint) and of tdo (a clock-to-output delay)
# is 20 ps off
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
for pin in ("desc_valid", "tdo"):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"{source}: no pin {pin}")
    match = re.compile(r'values\(([^;]*)\);').search(text, start)
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:g}", match.group(1))
    text = text[:match.start(1)] + shifted + text[match.end(1):]
open(target, "w").write(text)
print("desc_valid and tdo shifted by 20 ps")
