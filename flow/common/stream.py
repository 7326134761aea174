import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split() + globals().get("block_lefs", "").split()
lefdef.read_lef_with_def = False

# cells come from the kit's GDS, never from their LEF abstracts
cell_layouts = []
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
block = layout.cell(top)

# Blocks hardened on their own come from their GDS. The kit cells in it
# replace those of the same name, which hold the same layouts, so that no
# cell is stored twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in globals().get("block_gds", "").split():
    layout.read(path, block_options)

# Pins are copied onto the drawn metal, so that the wires of the level above
# meet metal and not only a pin shape.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or not info.name.endswith(".PIN"):
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in block.shapes(index).each():
        block.shapes(drawn).insert(shape)
        copied += 1
print(f"stream: {copied} pin shapes copied to drawn metal")

# no cell may be left empty by a missing layout, but for the named macros
# that have none
allowed = globals().get("allow_empty", "").split()
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top and cell.name not in allowed]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(gds_file)
print(f"stream: {gds_file} with {layout.cells()} cells")
