import re
import shutil
import sys

# copies of the RTL, each with one known fault
FAULTS = {
    "no_port_slot_reset": ("mxu_port_slots.sv", r"(assign slot_stay\[e\] = )rst_ni && ", r"\g<1>"),
    "abuf_always_enabled": ("mxu_abuf.sv", r"(assign ce(\[i\])? = )[^;]*;", r"\g<1>1'b1;"),
}

fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
name, pattern, replacement = FAULTS[fault]
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)
path = f"{target}/{name}"
text, count = re.subn(pattern, replacement, open(path).read(), count=1)
if count != 1:
    sys.exit(f"{fault}: the pattern is no longer in {name}")
open(path, "w").write(text)
print(f"{fault}: {name} patched in {target}")
