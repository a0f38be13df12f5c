"""GDS of a routed DEF, with the cells' own layouts kept as instances."""

import os
import re
import sys

import klayout.db as db


def env_list(name):
    return os.environ.get(name, "").split()


def main(def_path, gds_path):
    design = os.environ["DESIGN_NAME"]
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])

    # LEF paths in the technology file count from the DEF's folder, and vias
    # go missing with only a warning when they don't resolve, so every LEF is
    # named here by its full path.
    options = technology.load_layout_options
    lefs = [os.environ["TECH_LEF"]] + env_list("SC_LEF") + env_list("MACRO_LEF_FILES") + env_list("BLOCK_LEF_FILES")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"merge_gds: no cell {design} in {def_path}")

    # The DEF reader draws each master from its LEF. Those shapes are dropped,
    # so that the streamed layouts alone describe the cells.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            cell.clear()
            masters.add(cell.name)

    for path in env_list("CELL_GDS_FILES") + env_list("MACRO_GDS_FILES") + env_list("BLOCK_GDS_FILES"):
        layout.read(path)
        print(f"read {path}")

    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    empty = sorted(name for name in masters if layout.cell(name).is_empty() and not allowed.fullmatch(name))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}")

    # Port shapes come on the pin datatype only. They are copied to the
    # drawn metal as well, so that the top's wires and the layout trace
    # reach them.
    copied = 0
    for info in layout.layer_infos():
        if info.datatype == 251:
            drawn = layout.layer(info.layer, 0)
            shapes = top.shapes(layout.layer(info))
            top.shapes(drawn).insert(shapes)
            copied += shapes.size()
    print(f"copied {copied} pin shapes to the drawn layers")

    # Only the design's own tree is written, not the LEF cells that the
    # DEF reader left unused.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)
    result.write(gds_path)
    print(f"wrote {gds_path}: {result.cells()} cells, top {design}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
