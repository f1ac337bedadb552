import json
import sys

# design description of the grade's copy: the block copy's description with its paths
# moved to the grade's copy and the engine clock at the grade's period
source, old, new, period = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3].rstrip("/"), float(sys.argv[4])
with open(source) as file:
    design = json.load(file)


def moved(name):
    if not name.startswith(old + "/"):
        raise SystemExit(f"design_json.py: {name} is not in {old}")
    return new + name[len(old):]


design["files"] = [moved(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit("design_json.py: no single clock named clk")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

json.dump(design, sys.stdout, indent=2)
print()
