#!/usr/bin/env python3
"""Pin order of a routed level: every pin with its layer and position, from the DEF.

Usage: pin_order.py DEF OUT.csv
"""
import csv
import re
import sys

def_file, out = sys.argv[1:3]
text = open(def_file).read()

units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.M | re.S)
if not units or not die or not section:
    sys.exit(f'{def_file}: no UNITS, DIEAREA or PINS section')
scale = float(units.group(1))
x_low, y_low, x_high, y_high = (int(value) for value in die.groups())

rows = []
for entry in section.group(1).split('\n    - ')[0:]:
    name = re.match(r'\s*-?\s*(\S+)', entry)
    layer = re.search(r'\+ LAYER (\S+)', entry)
    place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
    if not name or not layer or not place:
        if entry.strip():
            sys.exit(f'{def_file}: unparsed pin entry: {entry.strip()[:80]}')
        continue
    x, y = int(place.group(1)), int(place.group(2))
    # A pin's position is its shape's center, so an edge pin lies within a
    # micron of its edge. Supply pins on the top metal lie over the area.
    gaps = {'west': x - x_low, 'east': x_high - x, 'south': y - y_low, 'north': y_high - y}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > scale:
        edge = 'area'
    rows.append((name.group(1), edge, layer.group(1), x / scale, y / scale))

order = {'west': 0, 'north': 1, 'east': 2, 'south': 3, 'area': 4}
rows.sort(key=lambda row: (order[row[1]], -row[4] if row[1] in ('west', 'east') else row[3]))
with open(out, 'w', newline='') as handle:
    writer = csv.writer(handle)
    writer.writerow(['pin', 'edge', 'layer', 'x_um', 'y_um'])
    for name, edge, layer, x, y in rows:
        writer.writerow([name, edge, layer, f'{x:.3f}', f'{y:.3f}'])
print(f'{out}: {len(rows)} pins')
