#!/usr/bin/env python3
"""Layers on which two GDS files differ: an XOR of each layer's wiring (the top cell's own shapes and
its via cells) and a comparison of every other instance by cell and place."""
import argparse
import sys

import klayout.db as db

# GDS layer and datatype of the kit's drawing layers that a metal change can touch
NAMES = {
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
    (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2", (1, 0): "Activ", (5, 0): "GatPoly",
    (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell",
}


def wiring(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def strip(layout, top, cells):
    """Library instances out of the top cell, the via cells flattened into it."""
    for instance in list(top.each_inst()):
        if layout.cell(instance.cell_index).name in cells:
            instance.delete()
    top.flatten(-1, True)


def placements(layout, top, cells):
    found = []
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name in cells:
            found.append(f"{cell.name} {instance.cell_inst}")
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"gds_layers: no cell {args.top} in {path}")
        layouts.append((layout, top))

    # cells from the libraries (standard cells, fill and SRAMs) against via cells, by name
    library = set()
    for layout, top in layouts:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name.startswith(("sg13g2_", "RM_IHPSG13_")):
                library.add(name)
    before_places = placements(*layouts[0], library)
    after_places = placements(*layouts[1], library)
    moved = len(set(before_places) ^ set(after_places))

    for layout, top in layouts:
        strip(layout, top, library)

    layers = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    dbu = layouts[0][0].dbu
    lines = [f"cell instances: {len(before_places)} before, {len(after_places)} after, {moved} differ by cell or place",
             f"{'layer':<12} {'gds':>7} {'before_um2':>14} {'after_um2':>14} {'xor_um2':>12}  wiring"]
    changed = []
    for layer in sorted(layers):
        before = wiring(*layouts[0], layer)
        after = wiring(*layouts[1], layer)
        difference = (before ^ after).merged()
        name = NAMES.get(layer, f"{layer[0]}/{layer[1]}")
        verdict = "same" if difference.is_empty() else "changed"
        if verdict == "changed":
            changed.append(name)
        lines.append(f"{name:<12} {layer[0]:>3}/{layer[1]:<3} {before.area() * dbu * dbu:>14.3f} "
                     f"{after.area() * dbu * dbu:>14.3f} {difference.area() * dbu * dbu:>12.3f}  {verdict}")
    lines.append("changed: " + (", ".join(changed) if changed else "none"))
    lines.append(f"cells changed: {moved}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-2])
    print(lines[-1])


if __name__ == "__main__":
    main()
