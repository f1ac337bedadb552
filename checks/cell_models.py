import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

# The kit models the RVT cells alone. LVT and SLVT cells have the same function, so their
# models are the RVT text under the other names, with the shared primitives left out.
output = sys.argv[1]
model_dir = os.path.join(nl.platform_dir(), "verilog", "stdcell")
sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"no cell models in {model_dir}")

text = "".join(open(path).read() + "\n" for path in sources)

# The kit states the removal check of an asynchronous set or reset as a hold check of that pin
# against the clock. It is written here as the removal check it is, with the same events,
# conditions and limit, so that the simulator's report names it and the SDF's REMOVAL lands on it.
REMOVAL_AS_HOLD = re.compile(
    r"\$hold\s*\(\s*(posedge CLK(?:\s*&&&\s*\w+)?)\s*,\s*(posedge (?:RESETN|SETN)(?:\s*&&&\s*\w+)?)\s*,")
text, removals = REMOVAL_AS_HOLD.subn(r"$removal (\2, \1,", text)
if not removals:
    sys.exit("no removal check stated as a hold check in the kit's models: the rewrite is out of date")
without_primitives = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.S | re.M)
modeled = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

with open(output, "w") as models:
    models.write(text)
    for vt in ("L", "SL"):
        models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", without_primitives))

    # physical cells without a model have no signal pins
    for master, kind in sorted(nl.LIBRARY.kind.items()):
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", master)
        if base in modeled or not master.endswith(("_R", "_L", "_SL")) or kind.startswith("BLOCK"):
            continue
        if nl.LIBRARY.outputs.get(master):
            continue
        models.write(f"module {master} ();\nendmodule\n")
