# Holes in met4 smaller than the deck's least area, each closed by one net's
# own wires, with that net: klayout -zz -r flow/met4_holes.py -rd design=DEF
# -rd tech=LYT -rd lefs="TECH CELLS..." -rd out=LIST
import pya

least_area = 0.2
met4 = (71, 20)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "net"

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
layer = layout.find_layer(*met4)
if layer is None:
    raise RuntimeError("the layout has no met4 drawing layer")

# wires and vias only, not the shapes inside cells and macros
shapes = top.begin_shapes_rec(layer)
shapes.unselect_cells("sky130_*")
metal = pya.Region(shapes).merged()

found = 0
with open(out, "w") as listing:
    for hole in metal.holes().each():
        area = hole.area() * layout.dbu ** 2
        if area >= least_area:
            continue
        box = hole.bbox()
        nets = set()
        for shape in top.shapes(layer).each_touching(box.enlarged(1, 1)):
            name = shape.property("net")
            if name is None:
                raise RuntimeError("a met4 shape at %s has no net" % box)
            nets.add(name)
        if len(nets) != 1:
            raise RuntimeError("the hole at %s lies between %d nets: %s" % (box, len(nets), sorted(nets)))
        listing.write("%s %d %d %d %d\n" % (nets.pop(), box.left, box.bottom, box.right, box.top))
        found += 1
print("holes: %d met4 holes under %.2f um2" % (found, least_area))
