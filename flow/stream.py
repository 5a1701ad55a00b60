import os
import re
import sys

import pya

# KLayout batch script: klayout -zz -r flow/stream.py -rd def_file=... -rd top=... -rd out_file=...
# with LEF_FILES, GDS_FILES and GDS_ALLOW_EMPTY in the environment.

technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# The LEF paths are given in full, because the technology's own paths count from the DEF's
# folder and a DEF read from elsewhere would lose its vias without an error.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: {top} is not in {def_file}")

# cells keep only the via cells that the DEF made; their layouts come from the GDS libraries
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in os.environ["GDS_FILES"].split():
    layout.read(name)

# A hardened block's GDS replaces its cell and the cells of the same name below it. Added to
# them, as a plain read does, it drew every cell and via of the block twice. The block's vias
# can share a name with the top's and differ in their enclosures, so the top's own vias are
# renamed first and keep their shapes.
block_files = os.environ.get("BLOCK_GDS_FILES", "").split()
if block_files:
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{top}_{cell.name}"
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in block_files:
    layout.read(name, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(design)

errors = 0
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty (allowed)")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(f"stream: {errors} errors, {out_file} not written")
# No timestamps, so that the same layout always gives the same file: sign-off finds a block's
# earlier run by its GDS file, which a new date would part from it.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"stream: wrote {out_file}")
