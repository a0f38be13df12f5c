#!/usr/bin/env python3
"""Black box of a level: its ports from the routed netlist, with no logic.

Usage: black_box.py NETLIST MODULE OUT
"""
import re
import sys

netlist, module, out = sys.argv[1:4]
text = open(netlist).read()

start = re.search(r'^module\s+' + re.escape(module) + r'\s*\(', text, re.M)
if not start:
    sys.exit(f'no module {module} in {netlist}')
end = text.find('endmodule', start.end())
body = text[start.end():end]

header = body[:body.index(';')]
order = [name.strip().lstrip('\\').strip() for name in header.replace(')', '').split(',') if name.strip()]

declarations = {}
for kind, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);', body, re.M):
    for name in names.split(','):
        declarations[name.strip().lstrip('\\').strip()] = (kind, width or '')

missing = [name for name in order if name not in declarations]
if missing or not order:
    sys.exit(f'ports without a declaration in {netlist}: {missing[:5]}')

lines = [f'// Black box of {module}, written by flow/scripts/black_box.py from the routed netlist',
         f'module {module} (']
for index, name in enumerate(order):
    kind, width = declarations[name]
    separator = ',' if index < len(order) - 1 else ''
    lines.append(f'  {kind:6} {width:9} {name}{separator}'.rstrip())
lines += [');', '', 'endmodule', '']
open(out, 'w').write('\n'.join(lines))
print(f'{out}: {len(order)} ports')
