# Layer by layer comparison of two layouts on the masks that a metal change keeps

import sys

import pya

# GDS layer numbers of Via3 to TopMetal2 in the kit's layer map, every datatype
KEPT = {49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
        133: "TopVia2", 134: "TopMetal2"}


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"compare_layers: error: {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


def shapes_of(layout, cell, layer_index):
    found = []
    for shape in cell.shapes(layer_index).each():
        found.append(str(shape))
    return sorted(found)


def instances_of(layout, cell):
    """Instances of cells that draw on a kept layer, vias of Via3 and above included."""
    kept = [index for index in layout.layer_indexes() if layout.get_info(index).layer in KEPT]
    found = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if any(not child.bbox_per_layer(index).empty() for index in kept):
            found.append(f"{child.name} {instance.cplx_trans} {instance.na}x{instance.nb}")
    return sorted(found)


base, base_top = read(released)
changed, changed_top = read(candidate)
print(f"compare_layers: {released} ({base_top.name}) against {candidate} ({changed_top.name})")

# Same cells placed the same way
differences = 0
base_instances = instances_of(base, base_top)
changed_instances = instances_of(changed, changed_top)
if base_instances != changed_instances:
    print(f"compare_layers: the top cell's instances on kept layers differ:"
          f" {len(set(changed_instances) - set(base_instances))} added,"
          f" {len(set(base_instances) - set(changed_instances))} removed")
    differences += 1
else:
    print(f"compare_layers: {len(base_instances)} instances that draw on Via3 and above, the same in both")

# Every kept layer in every cell, the top's own wiring included
layers = {}
for layout, tag in ((base, "base"), (changed, "changed")):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in KEPT:
            layers.setdefault((info.layer, info.datatype), {})[tag] = index

cell_names = sorted({cell.name for cell in base.each_cell()} | {cell.name for cell in changed.each_cell()})
for (number, datatype), indexes in sorted(layers.items()):
    name = f"{KEPT[number]} {number}/{datatype}"
    count = 0
    shapes = 0
    for cell_name in cell_names:
        base_cell = base.cell(cell_name)
        changed_cell = changed.cell(cell_name)
        before = shapes_of(base, base_cell, indexes["base"]) if base_cell and "base" in indexes else []
        after = shapes_of(changed, changed_cell, indexes["changed"]) if changed_cell and "changed" in indexes else []
        shapes += len(after)
        if before != after:
            added = len(set(after) - set(before))
            removed = len(set(before) - set(after))
            print(f"compare_layers: {name} differs in {cell_name}: {added} shapes added, {removed} removed")
            count += 1
    print(f"compare_layers: {name}: {'same' if count == 0 else 'DIFFERENT'} ({shapes} shapes)")
    differences += count

if differences:
    print(f"compare_layers: FAIL, {differences} differences on Via3 and above")
    sys.exit(1)
print("compare_layers: PASS, Via3 to TopMetal2 equal the release")
