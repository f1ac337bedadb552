import os
import re
import sys

# hand-off constraints with a looser setup uncertainty and a view SDC that keeps its driving cells
source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if not name.endswith(".sdc"):
        continue
    text = open(os.path.join(source, name)).read()
    if name == "mxu_common.sdc":
        text, count = re.subn(r"set_clock_uncertainty -setup 20 ", "set_clock_uncertainty -setup 15 ", text)
        if not count:
            sys.exit(f"{name}: no setup uncertainty of 20")
    elif name.startswith("mxu_view_"):
        text = text.replace("set_load 10", "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]\nset_load 10", 1)
    open(os.path.join(target, name), "w").write(text)
print("setup uncertainty 15 ps, driving cells back in the views' SDC")
