import re
import sys

# leave one output port of a netlist undriven
source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
text, count = re.subn(r"\.(\w+)\(" + re.escape(port) + r"\)", lambda match: f".{match.group(1)}()", open(source).read())
if count == 0:
    sys.exit(f"no pin connected to {port}")
open(target, "w").write(text)
print(f"{port} cut from {count} pins")
