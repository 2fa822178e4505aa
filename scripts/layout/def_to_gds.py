# ============================================================================
# def_to_gds.py  GDS of a routed DEF with the cells' layout
# ============================================================================
# klayout -zz -r def_to_gds.py -rd def=DEF -rd out=GDS -rd lyt=LYT
#   -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..."

import sys

import pya

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The layer map comes from the platform's technology. Every LEF is named with
# its full path, because the technology's own LEF path counts from the DEF's
# folder and a missing technology LEF loses the vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_resolution_mode = 0
config.macro_layout_files = gds.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without layout
# ----------------------------------------------------------------------------
# The RAMs have no GDS in the kit, so each stands as its outline alone, a
# black box whose pins the LEF gives. The LEF's pin shapes are left out
# because the kit draws a signal pin 24 nm from a supply pin on M4, which
# breaks the deck's 40 nm spacing inside the macro.
abstract_options = technology.load_layout_options
abstract_options.lefdef_config.macro_resolution_mode = 1
abstract_options.lefdef_config.lef_files = []
empty = [cell for cell in layout.each_cell() if cell.is_ghost_cell() or
         (cell.cell_index() != top.cell_index() and cell.is_empty())]
for lef in lefs.split():
    if not empty:
        break
    views = pya.Layout()
    views.read(lef, abstract_options)
    for cell in list(empty):
        view = views.cell(cell.name)
        if view is None:
            continue
        cell.clear()
        cell.copy_tree(view)
        outline = layout.find_layer(235, 0)
        for layer in layout.layer_indexes():
            if layer != outline:
                cell.shapes(layer).clear()
        cell.ghost_cell = False
        empty.remove(cell)
        print(f"def_to_gds: {cell.name} as its outline")

if empty:
    print("def_to_gds: no layout for " + " ".join(cell.name for cell in empty))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Routing vias lie in via cells under the top: V2 (layer 25) is counted
via_layer = layout.find_layer(25, 0)
vias = 0
if via_layer is not None:
    shapes = top.begin_shapes_rec(via_layer)
    while not shapes.at_end():
        vias += 1
        shapes.next()
print(f"def_to_gds: top {top.name}, {top.child_instances()} instances with vias, {vias} V2 shapes")
if vias == 0:
    print("def_to_gds: the layout has no vias")
    sys.exit(1)
layout.write(out)
