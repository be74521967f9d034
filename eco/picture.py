# Picture of the change: the new wires of the changed top over the released wiring near them

import pya

# GDS numbers of the kit's layer map
METALS = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0)}
CUTS = {"Via1": (19, 0), "Via2": (29, 0)}


def top_region(layout, cell, number):
    """The top cell's own shapes and the vias it places, flat, on one layer."""
    index = layout.find_layer(*number)
    if index is None:
        return pya.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + [child.cell_index() for child in layout.each_cell()
                                               if child.name.lower().startswith("via")])
    return pya.Region(shapes)


base = pya.Layout()
base.read(released)
changed = pya.Layout()
changed.read(candidate)
base_top = base.top_cells()[0]
changed_top = changed.top_cells()[0]

# The added and the removed shapes of each layer
picture = pya.Layout()
picture.dbu = changed.dbu
drawing = picture.create_cell(changed_top.name)
added = {}
removed = {}
context = {}
window = pya.Box()
for name, number in {**METALS, **CUTS}.items():
    before = top_region(base, base_top, number)
    after = top_region(changed, changed_top, number)
    added[name] = after - before
    removed[name] = before - after
    window += added[name].bbox()
    print(f"picture: {name}: {added[name].count()} shapes added, {removed[name].count()} removed")

# Crop to the added wiring with a margin, and keep the released Metal2 and Metal3 there
window = window.enlarged(20000, 20000)
for name in ("Metal2", "Metal3"):
    context[name] = top_region(base, base_top, METALS[name]) & pya.Region(window)

layers = {}
for tag, region in [("released Metal2", context["Metal2"]), ("released Metal3", context["Metal3"]),
                    ("new Metal1", added["Metal1"]), ("new Metal2", added["Metal2"]),
                    ("new Metal3", added["Metal3"]), ("new vias", added["Via1"] + added["Via2"]),
                    ("removed", removed["Metal1"] + removed["Metal2"] + removed["Metal3"])]:
    layers[tag] = picture.layer(len(layers) + 1, 0, tag)
    drawing.shapes(layers[tag]).insert(region)

# Mark the spare cells of the change
spare_layer = picture.layer(20, 0, "spares")
layers["spares"] = spare_layer
for line in open(plan):
    words = line.split()
    if words and words[0] == "spare":
        x = float(words[3]) / picture.dbu
        y = float(words[4]) / picture.dbu
        drawing.shapes(spare_layer).insert(pya.Box(int(x - 3000), int(y - 3000), int(x + 3000), int(y + 3000)))

# Draw and save
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = drawing.name
colours = {"released Metal2": "#e4e4e4", "released Metal3": "#dde6ee", "new Metal1": "#2e7d32",
           "new Metal2": "#d32f2f", "new Metal3": "#1565c0", "new vias": "#000000", "removed": "#ff9800",
           "spares": "#6a1b9a"}
for tag, layer_index in layers.items():
    info = picture.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = tag
    node.fill_color = int(colours[tag][1:], 16)
    node.frame_color = int(colours[tag][1:], 16)
    node.dither_pattern = 1 if tag.startswith("spares") else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(window.left * picture.dbu, window.bottom * picture.dbu,
                       window.right * picture.dbu, window.top * picture.dbu))
width = 2000
height = int(width * window.height() / window.width())
view.save_image(out, width, max(height, 400))
print(f"picture: {window.width() * picture.dbu:.0f} x {window.height() * picture.dbu:.0f} um around the change, wrote {out}")
