# Top GDS: the routed DEF with the cells' and the partition's layouts
#
# Run as: klayout -zz -rd design_name=... -rd in_def=... -rd in_files="..." -rd block_files="..."
#         -rd tech_file=... -rd layer_map=... -rd allow_empty=REGEX -rd out_file=...
#         -r flow/scripts/top_gds.py
#
# The partition's GDS holds the standard cells and SRAMs it uses, so each
# stream overwrites a cell of the same name instead of adding its shapes to it.
# The vias that the partition's own DEF generated may share a name with the
# top's and differ, so they are renamed after the partition first.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design_name).cell_index()

# Abstracts from the LEFs
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Partitions' vias
renamed = []
for path in block_files.split():
    block = pya.Layout()
    block.read(path)
    prefix = block.top_cell().name
    for cell in block.each_cell():
        if cell.name.startswith("VIA_") or "_db_0x" in cell.name:
            cell.name = f"{prefix}_{cell.name}"
    renamed_path = f"{out_file}.{prefix}.gds"
    block.write(renamed_path)
    renamed.append(renamed_path)

# Layouts
streams = pya.LoadLayoutOptions()
streams.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in in_files.split() + renamed:
    print(f"reading {path}")
    layout.read(path, streams)

# Top cell and its tree only
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(out_file)
print(f"wrote {out_file}")
