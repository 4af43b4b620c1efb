"""GDS of a routed DEF with the kit's cells and any hardened blocks merged in:
python3 stream.py TOP DEF OUT.gds --lef LEF... --gds GDS... [--empty REGEX]"""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("top")
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that may stay empty (macros that have no layout)")
args = parser.parse_args()

# The platform's technology gives the layer map (pins on datatype 251, labels on 2). Its LEF paths
# count from the DEF's folder, so the LEFs are given here with absolute paths instead.
tech = db.Technology()
tech.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# The cells come from their own GDS, so the LEF abstracts are cleared. KLayout names the vias it
# draws from the LEF VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

out = db.Layout()
out.dbu = layout.dbu
top = out.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

errors = 0
allowed = re.compile(args.empty) if args.empty else None
for cell in out.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
out.write(args.out_file)
print(f"stream: {args.out_file}, {sum(1 for _ in out.each_cell())} cells, dbu {out.dbu}")
