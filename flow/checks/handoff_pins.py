"""Hand-off pin order of a level against its abstract LEF.

Usage: handoff_pins.py LEVEL_FOLDER LEVEL REPORT
"""

import csv
import os
import re
import sys
from collections import Counter

from lef_view import read_macro

LANE_PIN = re.compile(r"(^|_)lane_")
COLUMNS = ["pin", "edge", "layer", "x_um", "y_um"]


def main(folder, level, report_path):
    lines = []

    def result(ok, check, figure, details=()):
        lines.append(f"{'PASS' if ok else 'FAIL'}  {level:8} {'-':8} {check:26} {figure}")
        details = list(details)
        lines.extend(f"      {item}" for item in details[:10])
        if len(details) > 10:
            lines.append(f"      ... {len(details) - 10} more")
        return ok

    def finish(ok):
        with open(report_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(0 if ok else 1)

    csv_path = os.path.join(folder, f"{level}_pins.csv")
    try:
        macro = read_macro(os.path.join(folder, f"{level}.lef"), level)
        with open(csv_path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, ValueError) as error:
        finish(result(False, "pin order read", str(error)))
    if not rows or rows[0] != COLUMNS:
        finish(result(False, "pin order read", f"header {rows[:1]}, expected {COLUMNS}"))
    entries = rows[1:]
    malformed = [",".join(row) for row in entries if len(row) != len(COLUMNS)]
    if malformed:
        finish(result(False, "pin order read", f"{len(malformed)} rows without {len(COLUMNS)} fields", malformed))

    # Each lane pin of the LEF once, on its LEF layer and within its shape
    counts = Counter(row[0] for row in entries)
    lane_pins = sorted(name for name in macro.pins if LANE_PIN.search(name))
    missing = [name for name in lane_pins if counts[name] == 0]
    repeated = [f"{name} listed {counts[name]} times" for name in lane_pins if counts[name] > 1]
    misplaced = []
    for name, edge, layer, x, y in entries:
        if name not in macro.pins or not LANE_PIN.search(name):
            continue
        point = (float(x), float(y))
        shapes = macro.pins[name].shapes
        if not any(layer == shape_layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
                   for shape_layer, (x1, y1, x2, y2) in shapes):
            misplaced.append(f"{name} at {x} {y} on {layer}, LEF shape {shapes[0][1]} on {shapes[0][0]}")
    ok = result(bool(lane_pins) and not missing and not repeated and not misplaced, "pin order lane pins",
                f"{len(lane_pins)} LEF lane pins, {len(missing)} missing, {len(repeated)} repeated, "
                f"{len(misplaced)} off their LEF shape", missing + repeated + misplaced)

    # Every other row names a LEF pin once
    unknown = sorted(name for name in counts if name not in macro.pins)
    others = [name for name in macro.pins if not LANE_PIN.search(name)]
    other_missing = [name for name in others if counts[name] == 0]
    other_repeated = [f"{name} listed {counts[name]} times" for name in others if counts[name] > 1]
    ok &= result(not unknown and not other_missing and not other_repeated, "pin order other pins",
                 f"{len(others)} other LEF pins, {len(other_missing)} missing, {len(other_repeated)} repeated, "
                 f"{len(unknown)} rows name no LEF pin",
                 other_missing + other_repeated + [f"{name} is not in the LEF" for name in unknown])
    finish(ok)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: handoff_pins.py LEVEL_FOLDER LEVEL REPORT")
    main(*sys.argv[1:])
