import re
import shutil
import sys

# copies of the RTL, each with one known fault
FAULTS = {
    "no_arvalid_reset": ("mxu_axi.sv", r"\n *arvalid_q <= 1'b0;\n", "\n"),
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
