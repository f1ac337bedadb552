import json
import sys

# design description of the patched copy: its RTL and bench, with the synchronizer model on
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as file:
    design = json.load(file)

design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["inc"] = [f"{copy}/{name}" for name in bench["inc"]]
bench["defines"] = ["MXU_SYNC_MODEL"]
design["flow"]["sdc"] = [f"{copy}/{name}" for name in design["flow"]["sdc"]]

json.dump(design, sys.stdout, indent=2)
print()
