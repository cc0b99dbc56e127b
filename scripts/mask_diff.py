#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_diff.py  Layers on which two GDS files of one block differ
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import klayout.db as kdb

# Drawing layers of the metal stack (GDS layer, datatype 0)
STACK = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
         66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_name(info):
    if info.datatype == 0 and info.layer in STACK:
        return STACK[info.layer]
    return f"{info.layer}/{info.datatype}"


def load(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def own_region(layout, cell, info):
    index = layout.find_layer(info)
    if index is None:
        return kdb.Region()
    iterator = cell.begin_shapes_rec(index)
    iterator.max_depth = 0
    return kdb.Region(iterator)


def placements(layout, cell):
    """Child cells of the top cell by name and placement, arrays expanded."""
    found = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        for element in instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans]:
            found[(name, str(element))] += 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            layers.add(layer_name(layout.get_info(index)))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Layers on which two GDS files of one block differ")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before, before_top = load(arguments.before)
    after, after_top = load(arguments.after)
    if before_top.name != after_top.name:
        sys.exit(f"mask_diff: top cells {before_top.name} and {after_top.name} differ")

    changed = collections.defaultdict(list)

    # Shapes drawn in the top cell itself: wires, patches and pins
    infos = {(info.layer, info.datatype): info for layout in (before, after)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for key in sorted(infos):
        info = infos[key]
        difference = own_region(before, before_top, info) ^ own_region(after, after_top, info)
        if not difference.is_empty():
            changed[layer_name(info)].append(f"{difference.count()} shapes of the top cell, "
                                             f"{difference.area() * after.dbu ** 2:.3f} um2")

    # Cells and vias placed in the top cell
    old = placements(before, before_top)
    new = placements(after, after_top)
    for (name, placement), count in sorted((old - new).items()):
        for layer in sorted(cell_layers(before, name)):
            changed[layer].append(f"{name} removed at {placement}")
    for (name, placement), count in sorted((new - old).items()):
        for layer in sorted(cell_layers(after, name)):
            changed[layer].append(f"{name} added at {placement}")

    lines = [f"mask_diff: {arguments.before} against {arguments.after}"]
    for layer in sorted(changed):
        lines.append(f"changed {layer}: {len(changed[layer])} differences")
        lines.extend(f"    {entry}" for entry in changed[layer][:12])
        if len(changed[layer]) > 12:
            lines.append(f"    and {len(changed[layer]) - 12} more")
    stack = [name for name in STACK.values() if name in changed]
    lines.append(f"masks: {' '.join(stack) if stack else 'none'}")
    lines.append(f"unchanged: {' '.join(name for name in STACK.values() if name not in changed)}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
