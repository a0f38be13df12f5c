"""Hand-off GDS of a level against its abstract LEF: outline, pin shapes and labels.

Usage: handoff_gds.py LEVEL_FOLDER LEVEL REPORT
"""

import os
import sys

import klayout.db as db

from lef_view import read_macro


def layer_map(technology_file):
    """LEF layer names with their purposes to GDS layer and datatype, from the platform's technology."""
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    mapping = {}
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        name, _, target = line.partition(":")
        if target.strip():
            layer, datatype = target.strip().split("/")
            mapping[name.strip()] = (int(layer), int(datatype))
    return mapping


def main(folder, level, report_path):
    lines = []
    failed = False

    def result(ok, check, figure, details=()):
        nonlocal failed
        lines.append(f"{'PASS' if ok else 'FAIL'}  {level:8} {'-':8} {check:26} {figure}")
        details = list(details)
        lines.extend(f"      {item}" for item in details[:10])
        if len(details) > 10:
            lines.append(f"      ... {len(details) - 10} more")
        failed = failed or not ok

    def finish():
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(1 if failed else 0)

    gds_path = os.path.join(folder, f"{level}.gds")
    lef_path = os.path.join(folder, f"{level}.lef")
    try:
        macro = read_macro(lef_path, level)
        mapping = layer_map(os.environ["KLAYOUT_TECH"])
        layout = db.Layout()
        layout.read(gds_path)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        result(False, "GDS read", str(error))
        finish()

    # Top cell
    tops = layout.top_cells()
    foreign, foreign_x, foreign_y = macro.foreign
    names = [cell.name for cell in tops]
    if len(tops) != 1 or names[0] != foreign:
        result(False, "GDS top cell", f"top cells {names}, LEF names {foreign}")
        finish()
    top = tops[0]
    result(True, "GDS top cell", f"{foreign}, {layout.cells()} cells")

    # Outline
    # The LEF places the macro's lower left corner at ORIGIN, and FOREIGN
    # gives where the GDS structure's own origin lies in those coordinates.
    origin_x, origin_y = macro.origin
    width, height = macro.size
    expected = db.DBox(origin_x - foreign_x, origin_y - foreign_y,
                       origin_x - foreign_x + width, origin_y - foreign_y + height)
    found = top.dbbox()
    result(found == expected, "GDS outline",
           f"bounding box {found}, LEF SIZE {width} BY {height} at ORIGIN {origin_x} {origin_y}")

    # Pins
    # Every LEF rectangle must be covered by the pin purpose of its layer,
    # and each pin needs a label of its own name inside one of its
    # rectangles. Only the top cell's own shapes count, not the partitions'.
    regions = {}
    labels = {}
    unmapped = set()
    for layer_name in {layer for pin in macro.pins.values() for layer, _ in pin.shapes}:
        if f"{layer_name}.PIN" not in mapping or f"{layer_name}.LABEL" not in mapping:
            unmapped.add(layer_name)
            continue
        index = layout.find_layer(*mapping[f"{layer_name}.PIN"])
        regions[layer_name] = db.Region(top.shapes(index)) if index is not None else db.Region()
        index = layout.find_layer(*mapping[f"{layer_name}.LABEL"])
        found_labels = {}
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                found_labels.setdefault(text.string, []).append(text.position())
        labels[layer_name] = found_labels

    no_shape = []
    no_label = []
    offset = db.DVector(foreign_x, foreign_y)
    for pin in macro.pins.values():
        if any(layer in unmapped for layer, _ in pin.shapes):
            continue
        labelled = False
        for layer, (x1, y1, x2, y2) in pin.shapes:
            box = db.DBox(x1, y1, x2, y2).moved(-offset)
            uncovered = db.Region(box.to_itype(layout.dbu)) - regions[layer]
            if not uncovered.is_empty():
                no_shape.append(f"{pin.name} on {layer} at {box}")
            for position in labels[layer].get(pin.name, []):
                if box.contains(position):
                    labelled = True
        if not labelled:
            no_label.append(pin.name)

    label_count = sum(len(found_labels) for found_labels in labels.values())
    strangers = sorted({name for found_labels in labels.values() for name in found_labels} - set(macro.pins))
    result(not unmapped, "GDS pin layers", f"{len(regions)} LEF pin layers mapped, {len(unmapped)} not in the layer map",
           sorted(unmapped))
    result(not no_shape, "GDS pin shapes", f"{len(macro.pins)} LEF pins, {len(no_shape)} rectangles without a pin shape",
           no_shape)
    result(not no_label and not strangers, "GDS pin labels",
           f"{len(no_label)} LEF pins without a label, {len(strangers)} of {label_count} label names not in the LEF",
           no_label + [f"label {name} names no LEF pin" for name in strangers])
    finish()


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_gds.py LEVEL_FOLDER LEVEL REPORT")
    main(*sys.argv[1:])
