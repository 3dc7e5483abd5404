import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--child", nargs="*", default=[], help="GDS of hardened blocks, each with its own top cell")
parser.add_argument("--black-box", default="", help="pattern of macros that have no layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# DEF with the platform's layer map
# the LEFs are given by absolute path, because the technology file counts its own from the DEF's folder
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# cell layouts
# every cell that the DEF made from a LEF is emptied and filled again from the GDS, but the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# hardened blocks
# a block's GDS holds the same library cells and vias again, which are kept as read above, so its top
# cell is read in under its own name while the DEF's empty copy stands aside, and then takes its place
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.child:
    names = db.Layout()
    names.read(path)
    for child_top in names.top_cells():
        stand_in = layout.cell(child_top.name)
        if stand_in is None:
            sys.exit(f"{path}: {child_top.name} is not placed in {args.def_file}")
        stand_in.name = child_top.name + "$stand_in"
        layout.read(path, skip)
        block = layout.cell(child_top.name)
        for parent in list(stand_in.each_parent_cell()):
            instances = [instance for instance in layout.cell(parent).each_inst()
                         if instance.cell_index == stand_in.cell_index()]
            for instance in instances:
                instance.cell_index = block.cell_index()
        stand_in.delete()
        print(f"block {block.name} from {path}")

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

errors = 0
black_box = re.compile(args.black_box) if args.black_box else None
for cell in merged.each_cell():
    if cell.is_empty():
        if black_box and black_box.fullmatch(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    elif cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
merged.write(args.output, save_options)
print(f"wrote {args.output} with {merged.cells()} cells")
