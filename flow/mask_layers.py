"""The mask layers in which two GDS files of the block differ.

A layer differs where the top cell's own shapes on it differ (wires, vias, pins, fill) or where an instance that
only one file places (a new, removed or moved cell) holds shapes on it. Layers are named from the kit's layer
properties. --unchanged names layers that must not differ: the run fails if one does.
"""
import argparse
import collections
import re
import sys

import klayout.db as kdb


def fail(message):
    sys.exit(f"mask layers: {message}")


def layer_names(properties):
    text = open(properties).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name.split(" ")[0]
    if not names:
        fail(f"no layer names in {properties}")
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return tops[0]


def shape_keys(cell, index):
    """The top cell's own shapes on a layer, as a multiset of their outlines"""
    keys = collections.Counter()
    for shape in cell.shapes(index).each():
        if shape.is_text():
            keys["text " + str(shape.text)] += 1
        elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
            keys[str(shape.polygon)] += 1
        else:
            fail(f"a shape of kind {shape.type()} is not handled")
    return keys


def instance_keys(layout, cell):
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        keys[(layout.cell(array.cell_index).name, str(array))] += 1
    return keys


def cell_layers(layout, name, memo):
    """The (layer, datatype) pairs on which a cell or its children hold shapes"""
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    memo[name] = found
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--layer-properties", required=True)
    parser.add_argument("--unchanged", nargs="*", default=[], help="layer names that must not differ")
    parser.add_argument("--damage", help="a layer name: one rectangle is added there to the new layout as read")
    args = parser.parse_args()

    names = layer_names(args.layer_properties)
    layouts = []
    for path in (args.old, args.new):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"can't read {path}: {error}")
        layouts.append(layout)
    old, new = layouts
    old_top, new_top = top_cell(old, args.old), top_cell(new, args.new)
    if args.damage:
        pairs = [pair for pair, name in names.items() if name == args.damage + ".drawing"]
        if not pairs:
            fail(f"no drawing layer {args.damage}")
        box = new_top.bbox()
        index = new.layer(*pairs[0])
        new_top.shapes(index).insert(kdb.Box(box.left, box.bottom, box.left + 10000, box.bottom + 10000))
        print(f"mask layers: a rectangle added on {args.damage} as the damaged case")
    if old_top.name != new_top.name:
        fail(f"top cells differ: {old_top.name} and {new_top.name}")

    # TOP-CELL SHAPES
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    shapes = {}
    for pair in sorted(pairs):
        counts = []
        for layout, top in ((old, old_top), (new, new_top)):
            index = layout.find_layer(*pair)
            counts.append(shape_keys(top, index) if index is not None else collections.Counter())
        removed = sum((counts[0] - counts[1]).values())
        added = sum((counts[1] - counts[0]).values())
        shapes[pair] = (sum(counts[0].values()), removed, added)

    # INSTANCES
    old_instances, new_instances = instance_keys(old, old_top), instance_keys(new, new_top)
    gone = old_instances - new_instances
    came = new_instances - old_instances
    by_instances = collections.Counter()
    memo_old, memo_new = {}, {}
    for (name, _), count in gone.items():
        for pair in cell_layers(old, name, memo_old):
            by_instances[pair] += count
    for (name, _), count in came.items():
        for pair in cell_layers(new, name, memo_new):
            by_instances[pair] += count
    print(f"mask layers: {sum(old_instances.values())} instances in {args.old}, {sum(gone.values())} gone and "
          f"{sum(came.values())} new or moved in {args.new}")

    # TABLE
    changed_names = set()
    print(f"{'layer':<22} {'GDS':>7} {'top shapes':>11} {'removed':>8} {'added':>8} {'instances':>10}  verdict")
    for pair in sorted(pairs | set(by_instances)):
        name = names.get(pair, "unnamed")
        total, removed, added = shapes.get(pair, (0, 0, 0))
        moved = by_instances.get(pair, 0)
        verdict = "changed" if removed or added or moved else "same"
        if verdict == "changed":
            changed_names.add(name)
            changed_names.add(name.split(".")[0])
        print(f"{name:<22} {pair[0]:>3}/{pair[1]:<3} {total:>11} {removed:>8} {added:>8} {moved:>10}  {verdict}")
    masks = sorted(name for name in changed_names if "." not in name)
    print("mask layers changed: " + (" ".join(masks) if masks else "none"))

    wrong = [name for name in args.unchanged if name in changed_names]
    unknown = [name for name in args.unchanged if name not in {value.split(".")[0] for value in names.values()}
               and name not in names.values()]
    if unknown:
        fail("no such layer: " + " ".join(unknown))
    if wrong:
        print("mask layers FAIL: changed though listed unchanged: " + " ".join(wrong))
        sys.exit(1)
    print("mask layers PASS")


if __name__ == "__main__":
    main()
