import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--size", required=True, help="outline as WIDTHxHEIGHT in um")
    parser.add_argument("--kit-gds", nargs="*", default=[], help="macro GDS whose own empty cells may stand")
    parser.add_argument("--expect", nargs="*", default=[], help="CELL=COUNT placements in the flattened top")
    parser.add_argument("--same-as", nargs="*", default=[], help="CELL=GDS, a cell that must equal the top of GDS")
    args = parser.parse_args()
    misses = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{args.gds}: {layout.cells()} cells, top cells {' '.join(tops)}")
    if tops != [args.top]:
        misses.append(f"top cells are {tops}, not [{args.top}]")
        report(misses)
    top = layout.cell(args.top)

    width, height = (float(value) for value in args.size.split("x"))
    box = top.dbbox()
    print(f"bounding box {box}")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        misses.append(f"bounding box {box} is not the outline 0 0 {width} {height}")

    # The kit's SRAM drawings hold a few empty cells of their own.
    allowed = set()
    for path in args.kit_gds:
        kit = db.Layout()
        kit.read(path)
        allowed |= {cell.name for cell in kit.each_cell() if cell.is_empty()}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in allowed]
    print(f"empty cells: {len(empty)}, all of them empty in the kit's own drawings" if not unexpected
          else f"empty cells: {len(empty)}, {len(unexpected)} not from the kit")
    for name in unexpected:
        misses.append(f"cell {name} is an empty reference")

    # placements in the flattened top, and that each placed cell carries geometry
    counts = {}
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        name = layout.cell(iterator.inst_cell().cell_index()).name
        counts[name] = counts.get(name, 0) + 1
        iterator.next()
    for item in args.expect:
        name, count = item.split("=")
        found = counts.get(name, 0)
        cell = layout.cell(name)
        drawn = []
        if cell is not None:
            drawn = [str(layout.get_info(layer)) for layer in layout.layer_indexes()
                     if not cell.begin_shapes_rec(layer).at_end()]
        print(f"{name}: placed {found} times, geometry on {len(drawn)} layers")
        if found != int(count):
            misses.append(f"{name} is placed {found} times, not {count}")
        if not drawn:
            misses.append(f"{name} carries no geometry")

    for item in args.same_as:
        name, path = item.split("=", 1)
        other = db.Layout()
        other.read(path)
        cell = layout.cell(name)
        if cell is None or other.cell(name) is None:
            misses.append(f"{name} is missing here or in {path}")
            continue
        differences = same_drawing(cell, other.cell(name))
        if differences:
            misses.append(f"{name} differs from the top of {path} ({differences})")
        else:
            print(f"{name}: the same drawing as {path}")

    report(misses)


# Layers that only this layout uses are no difference where the cell draws
# nothing on them.
def same_drawing(cell, other):
    layout = cell.layout()
    found = {}

    def count(kind):
        def add(*_):
            found[kind] = found.get(kind, 0) + 1
        return add

    def extra_layer(info):
        index = layout.find_layer(info)
        if index is not None and not cell.begin_shapes_rec(index).at_end():
            found["layers"] = found.get("layers", 0) + 1

    compare = db.LayoutDiff()
    compare.on_layer_in_a_only(extra_layer)
    compare.on_layer_in_b_only(count("layers"))
    compare.on_cell_in_a_only(count("cells"))
    compare.on_cell_in_b_only(count("cells"))
    for kind in ("polygon", "box", "path", "text", "edge", "instance"):
        getattr(compare, f"on_{kind}_in_a_only")(count(kind + "s"))
        getattr(compare, f"on_{kind}_in_b_only")(count(kind + "s"))
    compare.compare(cell, other, db.LayoutDiff.SmartCellMapping)
    return ", ".join(f"{value} {kind}" for kind, value in sorted(found.items()))


def report(misses):
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"GDS check: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("GDS check: complete")
    sys.exit(0)


if __name__ == "__main__":
    main()
