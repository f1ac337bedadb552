import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("output")
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
# cells come from their GDS alone, so a cell without one stays empty
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty)[:10])}")

# only the top and what it uses
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(args.output)
print(f"wrote {args.output}: {layout.cells()} cells")
