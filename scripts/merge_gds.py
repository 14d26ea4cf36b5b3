# klayout -zz -r scripts/merge_gds.py -rd def=DEF -rd lefs="TECH CELLS ..." -rd gds="CELLS.gds SRAM.gds ..."
#   -rd map=LAYER.map -rd top=NAME -rd out=GDS
import re
import sys

import pya

lef_files = lefs.split()
gds_files = gds.split()

# cell layouts stand in for the abstracts of the same name
libraries = []
drawn = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    drawn.update(cell.name for cell in library.each_cell())

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = map
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.top_cell()
top_cell.name = top

# a placed master without a drawn layout would reach the GDS as its abstract
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
placed = {layout.cell(child.cell_index).name for child in top_cell.each_inst()}
missing = sorted(name for name in placed if name in macros and name not in drawn)
if missing:
    print("error: no drawn layout for " + ", ".join(missing[:10]))
    sys.exit(1)

layout.write(out)
print("wrote %s: %d instances, %d masters" % (out, top_cell.child_instances(), len(placed & macros)))
