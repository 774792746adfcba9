# ===========================================================================
# gds.py : GDS of a level from its DEF and cell layouts
# ===========================================================================

import os
import re

import klayout.db as db


# KLayout drops the message and the status of sys.exit in a script that it
# runs, so a failure is raised instead: that ends the run with status 1 and
# prints the message.
def fail(message):
    raise RuntimeError(f"gds.py: {message}")


# Comma-separated lists from the command line
# KLayout looks for a relative LEF path beside the DEF, so every path is
# made absolute.
lef_list = [os.path.abspath(name) for name in lef_files.split(",") if name]
layout_list = [name for name in layout_files.split(",") if name]
black_box_list = [name for name in black_boxes.split(",") if name]

# ===========================================================================
# DEF with the platform's layer map
# ===========================================================================

# The technology file names its LEF by a path relative to the DEF, so the
# LEF files are given here in full instead.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False

# A cell that the DEF places but no LEF describes comes in as an empty
# dummy, placed without its size, so that a mirrored instance lands in the
# wrong place: every LEF must exist and every master of the DEF's
# components must be one of their macros.
macros = set()
for name in lef_list:
    if not os.path.isfile(name):
        fail(f"no LEF {name}")
    with open(name) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
masters = set()
with open(def_file) as def_text:
    in_components = False
    for line in def_text:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- \S+ (\S+)", line)
            if match:
                masters.add(match.group(1))
unknown = sorted(masters - macros)
if unknown:
    fail(f"no LEF macro for {len(unknown)} cells of the DEF: {' '.join(unknown[:10])}")

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {def_file}")

# ===========================================================================
# Cell layouts
# ===========================================================================

# Every cell below the top is an abstract from its LEF. The abstracts are
# emptied and the cell libraries read on top, so that each cell takes its
# drawn layout by name. Vias keep the shapes that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for name in layout_list:
    layout.read(name)

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name not in black_box_list and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# ===========================================================================
# Pins
# ===========================================================================

# The DEF's pins come in on the pin datatype alone. They are copied to the
# drawn datatype as well, so that a wire of the level above that ends on a
# pin ends on metal.
pin_datatype = 251
for info in list(layout.layer_infos()):
    if info.datatype != pin_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 0)
    top.shapes(target).insert(top.shapes(source))

# ===========================================================================
# Output
# ===========================================================================

# Only the top and what it calls are written, so that unused library cells
# stay out.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design)
output_top.copy_tree(top)

for name in black_box_list:
    if output.has_cell(name):
        print(f"gds.py: {name} has no layout and stays an empty cell")

output.write(gds_file)
print(f"gds.py: wrote {gds_file}, {len(list(output.each_cell()))} cells")
