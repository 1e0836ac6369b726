#!/usr/bin/env python3
"""Layers changed between two GDS files of one block."""

import sys
import time

import klayout.db as db

# sky130 GDS layers: (layer, datatype) of drawing, pin and label purposes
LAYERS = {
    "nwell": [(64, 20), (64, 16), (64, 5)],
    "diff": [(65, 20), (65, 16), (65, 6)],
    "tap": [(65, 44)],
    "poly": [(66, 20), (66, 16), (66, 5)],
    "licon": [(66, 44)],
    "li1": [(67, 20), (67, 16), (67, 5)],
    "mcon": [(67, 44)],
    "met1": [(68, 20), (68, 16), (68, 5)],
    "via": [(68, 44)],
    "met2": [(69, 20), (69, 16), (69, 5)],
    "via2": [(69, 44)],
    "met3": [(70, 20), (70, 16), (70, 5)],
    "via3": [(70, 44)],
    "met4": [(71, 20), (71, 16), (71, 5)],
    "via4": [(71, 44)],
    "met5": [(72, 20), (72, 16), (72, 5)],
    "nsdm": [(93, 44)],
    "psdm": [(94, 20)],
    "hvtp": [(78, 44)],
    "npc": [(95, 20)],
    "pwell": [(64, 44), (122, 16), (64, 59)],
    "areaid_sc": [(81, 4)],
    "areaid_81_23": [(81, 23)],
    "poly_66_15": [(66, 15)],
    "text": [(83, 44)],
    "prboundary": [(235, 4)],
    "die_boundary": [(236, 0)],
}


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def region(layout, store, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def instances(layout):
    top = layout.top_cell()
    found = set()
    for inst in top.each_inst():
        found.add((layout.cell(inst.cell_index).name, str(inst.trans)))
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: layers_changed.py BEFORE.gds AFTER.gds ALLOWED REPORT")
    before_path, after_path, allowed_list, report_path = sys.argv[1:]
    allowed = set(allowed_list.split(","))
    unknown = allowed - set(LAYERS)
    if unknown:
        sys.exit(f"layers_changed: unknown layers {sorted(unknown)}")

    print(f"layers_changed: reading {before_path} and {after_path}")
    before = load(before_path)
    after = load(after_path)
    if before.top_cell().name != after.top_cell().name:
        sys.exit("layers_changed: FAIL, the top cells differ")

    # Compare the placed cells and via instances of the top cell
    lines = []
    placed_before = instances(before)
    placed_after = instances(after)
    cells_before = {entry for entry in placed_before if "__" in entry[0]}
    cells_after = {entry for entry in placed_after if "__" in entry[0]}
    cell_changes = len(cells_before ^ cells_after)
    lines.append(f"cells placed before {len(cells_before)} after {len(cells_after)} differing {cell_changes}")
    print(f"layers_changed: {lines[-1]}")

    # XOR every layer, flattened
    store = db.DeepShapeStore()
    store.threads = 4
    failed = []
    changed = []
    seen = set()
    for name, pairs in LAYERS.items():
        start = time.time()
        area = 0
        shapes = 0
        where = []
        for layer, datatype in pairs:
            seen.add((layer, datatype))
            first = region(before, store, layer, datatype)
            second = region(after, store, layer, datatype)
            difference = first ^ second
            shapes += difference.count()
            area += difference.area()
            for polygon in difference.each():
                if len(where) == 3:
                    break
                box = polygon.bbox()
                where.append(f"({box.left * before.dbu:.2f}, {box.bottom * before.dbu:.2f})")
        state = "changed" if shapes else "same"
        if shapes:
            changed.append(name)
            if name not in allowed:
                failed.append(name)
        dbu = before.dbu
        lines.append(f"{name:6s} {state:8s} xor_shapes {shapes} xor_area_um2 {area * dbu * dbu:.3f}"
                     + (f" at {' '.join(where)}" if where else ""))
        print(f"layers_changed: {lines[-1]} ({time.time() - start:.0f} s)")

    # Any layer of the files that the table does not name fails the check
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in seen:
                continue
            if layout.top_cell().bbox_per_layer(index).empty():
                continue
            failed.append(f"unlisted {info.layer}/{info.datatype}")
            seen.add(key)

    if cell_changes:
        failed.append("placed cells")
    lines.append(f"changed {','.join(changed) if changed else 'none'}")
    lines.append(f"allowed {','.join(sorted(allowed))}")
    lines.append("result " + ("FAIL " + ",".join(failed) if failed else "PASS"))
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"layers_changed: {lines[-3]}")
    if failed:
        print(f"layers_changed: FAIL, {', '.join(failed)}")
        sys.exit(1)
    print("layers_changed: PASS, only the allowed layers changed")


if __name__ == "__main__":
    main()
