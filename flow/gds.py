# Streams the final DEF to GDS with the kit's layers, and puts the cells' and
# the macros' own layouts in place of their abstracts.
# klayout -zz -r flow/gds.py -rd design=DEF -rd out=GDS -rd tech=LYT
#   -rd lefs="TECH CELLS..." -rd gds="CELL_GDS MACRO_GDS..."
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# every cell but the top and the vias loses its abstract, then the real
# layouts are read over the same names
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty()
           and not cell.name.startswith("VIA")]
if missing:
    raise RuntimeError("no layout for %d cells, such as %s" % (len(missing), ", ".join(missing[:5])))

# Pins are drawn on datatype 16 only. The same shapes go on the drawing
# datatype 20 as well, or a wire from above can stop short of them.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 16:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(source)
    for shape in shapes.each():
        top.shapes(target).insert(shape)
        copied += 1
print("gds: %d pin shapes copied to datatype 20" % copied)

# only the top and what it places
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(out)
print("gds: %s written, %d cells" % (out, result.cells()))
