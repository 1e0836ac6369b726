#!/usr/bin/env python3
"""Hand-off GDS read back against its database."""

import argparse
import collections
import pathlib
import re
import sys

import klayout.db as db

LABEL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL_DATATYPE = 5
ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270",
                "MX": "m0", "MY": "m90", "MXR90": "m45", "MYR90": "m135"}

failed = False


def verdict(item, passed, detail):
    global failed
    failed |= not passed
    print(f"handoff_check: gds {item} {'PASS' if passed else 'FAIL'} {detail}")


def read_facts(path):
    facts = {"macros": [], "pins": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["design"] and len(words) == 2:
            facts["design"] = words[1]
        elif words[:1] == ["die"] and len(words) == 5:
            facts["die"] = [float(word) for word in words[1:]]
        elif words[:1] == ["macro"] and len(words) == 6:
            facts["macros"].append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
        elif words[:1] == ["pin"] and len(words) == 3:
            facts["pins"][words[1]] = words[2]
        else:
            sys.exit(f"check_handoff_gds: {path} line {number} is not understood: {line}")
    if "design" not in facts or "die" not in facts:
        sys.exit(f"check_handoff_gds: {path} names no design or die")
    return facts


def fingerprint(layout, cell):
    """Shapes per layer and child instances per master, of the cell itself."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] += count
    children = collections.Counter()
    for instance in cell.each_inst():
        name = re.sub(r"\$\d+$", "", layout.cell(instance.cell_index).name)
        children[name] += instance.size()
    return shapes, children, cell.bbox().to_s()


def compare_macro(layout, name, gds_file):
    cell = layout.cell(name)
    if cell is None:
        verdict(f"macro_{name}", False, f"no cell {name} in the tile GDS")
        return
    if not gds_file.is_file():
        verdict(f"macro_{name}", False, f"missing {gds_file}")
        return
    own = db.Layout()
    own.read(str(gds_file))
    tops = own.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        verdict(f"macro_{name}", False, f"{gds_file} has top cells {[top.name for top in tops]}")
        return
    merged = fingerprint(layout, cell)
    alone = fingerprint(own, tops[0])
    same = merged == alone
    detail = (f"{sum(merged[0].values())} shapes, {sum(merged[1].values())} instances, bbox {merged[2]}, "
              f"{'the same as' if same else 'differs from'} {gds_file}")
    if not same:
        layers = sorted(set(merged[0]) | set(alone[0]))
        changed = [f"{layer} {merged[0][layer]}/{alone[0][layer]}" for layer in layers if merged[0][layer] != alone[0][layer]]
        detail += f": shapes {changed[:4]}, instances {sum(merged[1].values())}/{sum(alone[1].values())}"
    verdict(f"macro_{name}", same, detail)


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS back against its database")
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("facts", type=pathlib.Path)
    parser.add_argument("--macro-gds", action="append", default=[], metavar="CELL=GDS",
                        help="a macro's own GDS, which the tile's copy must equal")
    args = parser.parse_args()

    for path in [args.gds, args.facts]:
        if not path.is_file() or path.stat().st_size == 0:
            verdict("files", False, f"missing {path}")
            sys.exit(1)
    facts = read_facts(args.facts)
    layout = db.Layout()
    layout.read(str(args.gds))
    verdict("files", True, f"read {args.gds}, {layout.cells()} cells, database unit {layout.dbu} um")

    # Check the top cell and its outline
    tops = layout.top_cells()
    names = [top.name for top in tops]
    verdict("top", names == [facts["design"]], f"top cells {names}, database {facts['design']}")
    if names != [facts["design"]]:
        sys.exit(1)
    top = tops[0]
    box = top.dbbox()
    die = facts["die"]
    outline = [box.left, box.bottom, box.right, box.top]
    verdict("outline", all(abs(a - b) < 0.001 for a, b in zip(outline, die)),
            f"GDS {box.width():.2f} x {box.height():.2f} um at ({box.left}, {box.bottom}), die {die}")

    # Check that no cell is left without layout
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    verdict("cells", not empty, f"{len(empty)} empty cells{', first ' + str(empty[:5]) if empty else ''}")

    # Check every macro's placement
    placed = collections.defaultdict(list)
    for instance in top.each_inst():
        origin = instance.dcplx_trans.disp
        placed[layout.cell(instance.cell_index).name].append(
            (instance.trans.to_s().split()[0], round(origin.x, 3), round(origin.y, 3)))
    missing = []
    for name, master, x, y, orientation in facts["macros"]:
        expected = (ORIENTATIONS[orientation], round(x, 3), round(y, 3))
        if expected in placed.get(master, []):
            placed[master].remove(expected)
        else:
            missing.append(f"{name} ({master} {orientation} at {x}, {y})")
    verdict("macros", not missing, f"{len(facts['macros'])} macros placed as in the database"
            if not missing else f"{len(missing)} not found, first {missing[:3]}")

    # Check a label on every signal pin
    labels = {}
    for layer, number in LABEL_LAYERS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text_string] = layer
    wrong = [f"{pin} on {labels.get(pin)}" for pin, layer in facts["pins"].items() if labels.get(pin) != layer]
    verdict("pin_labels", not wrong, f"{len(facts['pins'])} signal pins, {len(labels)} labels"
            + (f", {len(wrong)} missing or on another layer, first {wrong[:3]}" if wrong else ""))

    # Check the merged macros against their own layouts
    for entry in args.macro_gds:
        name, _, path = entry.partition("=")
        compare_macro(layout, name, pathlib.Path(path))

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
