# ==============================================================================
# stream.py : GDS of a routed DEF with the cells' layouts
# ==============================================================================
# klayout -zz -r stream.py -rd design=IN.def -rd out=OUT.gds -rd tech=KIT.lyt
#   -rd lefs="A.lef B.lef" -rd gds="C.gds D.gds" -rd empty=REGEX
import re
import sys

import pya


def fail(message):
    print(f"STREAM FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF with cell outlines only
# ------------------------------------------------------------------------------
# The layer map is the platform's. LEF paths are given whole, because the
# technology file counts its own from the DEF's folder and a DEF read from
# elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.dbu = technology.dbu
layout.read(design, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# Every LEF cell that the DEF places, read as an empty ghost cell, takes its
# layout from the GDS files and stays an instance. Vias come with their
# shapes. A cell found in no file fails, unless its name matches the pattern
# of cells without a layout (the fake memories).
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail(f"{path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
    libraries.append(library)

allowed_empty = re.compile(empty)
empties = []
missing = []
filled = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if not cell.is_ghost_cell():
        continue
    name = cell.name
    source = None
    for library in libraries:
        if library.has_cell(name):
            source = library.cell(name)
            break
    cell.ghost_cell = False
    if source is None:
        if allowed_empty.fullmatch(name):
            empties.append(name)
        else:
            missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
    filled += 1

if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------
layout.write(out)
print(f"streamed {out}: top {top.name}, {filled} cells from GDS, "
      f"{len(empties)} without a layout ({' '.join(sorted(empties))})")
