#!/usr/bin/env python3
"""Copies a flat netlist without one output port and the cells that drive only it."""
import re
import sys

source, port, out = sys.argv[1:4]
with open(source) as netlist:
    text = netlist.read()
header_end = text.index(');') + 2
header = re.sub(r',\s*' + port + r'\b', '', text[:header_end])
body = re.sub(r'^\s*output\s+(\[\d+:\d+\]\s+)?' + port + r'\s*;\n', '', text[header_end:], flags=re.M)
kept = []
removed = 0
for statement in re.split(r'(?<=;)', body):
    pins = re.findall(r'\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)', statement)
    if pins and any(net.startswith(port + '[') or net == port for _, net in pins):
        outputs = [net for pin, net in pins if pin in ('Y', 'H', 'L')]
        if outputs and all(net.startswith(port + '[') or net == port for net in outputs):
            removed += 1
            continue
        sys.exit(f'strip: {port} is read by {statement.strip()[:80]}')
    kept.append(statement)
with open(out, 'w') as netlist:
    netlist.write(header + ''.join(kept))
print(f'strip: {port} and the {removed} cells that drive it removed')
