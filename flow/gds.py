# ============================================================================
# gds.py  Final DEF merged with the cell layouts into GDS
# ============================================================================

# Run by KLayout: klayout -zz -r flow/gds.py, with PLATFORM_DIR, DEF_FILE,
# INPUTS_FILE (the LEF and GDS lists that the finish stage wrote) and
# GDS_FILE in the environment.

import os

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]

inputs = {}
with open(os.environ["INPUTS_FILE"]) as listing:
    for line in listing:
        kind, path = line.split()
        inputs.setdefault(kind, []).append(os.path.abspath(path))

# ============================================================================
# DEF with the LEF views
# ============================================================================

# The platform's technology file gives the layer map. Its LEF paths count
# from the DEF's folder, so the views are named here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = inputs["lef"]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ============================================================================
# Cell layouts
# ============================================================================

# The cells' own layouts replace the LEF views of the same name. The SRAM
# macros have no layout in the kit and stay empty, as black boxes.
replaced = set()
for path in inputs["gds"]:
    cells = pya.Layout()
    cells.read(path)
    for cell in cells.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        replaced.add(cell.name)

used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)

empty = []
for name in sorted(used - replaced):
    cell = layout.cell(name)
    if name.startswith("fakeram"):
        cell.clear()
        empty.append(name)
    elif "_ASAP7_" in name:
        raise SystemExit("gds.py: no layout for cell " + name)

# ============================================================================
# Pins
# ============================================================================

# DEF pins arrive on the pin datatype alone. Each is copied to the drawn
# layer of its metal, so that the wires end on metal at the die edge.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 251:
        continue
    pins = top.shapes(layout.layer(info))
    drawn = top.shapes(layout.layer(pya.LayerInfo(info.layer, 0)))
    for shape in pins.each():
        if shape.is_box() or shape.is_polygon():
            drawn.insert(shape)
            copied += 1

layout.write(gds_file)
print("gds      %s: %d cells replaced, %s empty, %d pin shapes copied"
      % (gds_file, len(replaced), ", ".join(empty) or "none", copied))
