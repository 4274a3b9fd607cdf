#!/usr/bin/env python3
"""Marks the ECO's added and removed cells on a picture of the die."""
import subprocess
import sys

picture, changes, die_width, die_height, out = sys.argv[1:6]
die_width = float(die_width)
die_height = float(die_height)
size = subprocess.run(['identify', '-format', '%w %h', picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())

draws = []
counts = {'added': 0, 'removed': 0}
with open(changes) as listing:
    for line in listing:
        words = line.split()
        if words[0] not in counts:
            continue
        counts[words[0]] += 1
        x = float(words[3]) / die_width * width
        y = (1.0 - float(words[4]) / die_height) * height
        color = 'red' if words[0] == 'added' else 'blue'
        draws += ['-stroke', color, '-fill', 'none', '-strokewidth', '3',
                  '-draw', f'circle {x:.1f},{y:.1f} {x + 7:.1f},{y:.1f}']
if counts['added'] == 0:
    sys.exit('changes picture: no added cells in ' + changes)
# The layout goes grey and light, so that the marks stand out from the wires.
subprocess.run(['convert', picture, '-modulate', '160,0'] + draws + ['-strip', '-resize', '900x', '-colors', '64', f'PNG8:{out}'], check=True)
print(f"changes picture: {counts['added']} added cells in red, {counts['removed']} removed in blue")
