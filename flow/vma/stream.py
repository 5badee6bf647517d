import os
import sys

import klayout.db as db

# KLayout looks for relative LEF paths beside the DEF, so every path is made absolute
design, def_file, gds_file = sys.argv[1:4]
lef_files = [os.path.abspath(path) for path in sys.argv[4].split()]
gds_libraries = [os.path.abspath(path) for path in sys.argv[5].split()]
map_file = os.path.abspath(sys.argv[6])
missing = [path for path in lef_files + gds_libraries + [map_file, def_file] if not os.path.isfile(path)]
if missing:
    print(f"stream: missing {missing}")
    sys.exit(1)

# read the routed DEF with every LEF named explicitly, so nothing is looked up beside the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.read_lef_with_def = False
config.lef_files = lef_files
config.produce_cell_outlines = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# the cells and macros read from LEF are abstracts, emptied here and filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds_libraries:
    layout.read(library)

# copy the design's tree alone, and refuse a layout with an empty or unplaced cell
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: {len(empty)} empty cells {empty[:10]}, {len(orphans)} orphan cells {orphans[:10]}")
    sys.exit(1)

result.write(gds_file)
print(f"stream: wrote {gds_file} with {result.cells()} cells")
