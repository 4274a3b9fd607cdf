#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its sources named from the project's root."""
import json
import sys

source_json, copy_dir, out = sys.argv[1:4]
with open(source_json) as file:
    design = json.load(file)


def moved(path):
    return f'{copy_dir}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design.get('inc', [])]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench.get('inc', [])]
bench['data'] = [moved(path) for path in bench.get('data', [])]
design['model'] = moved(design['model'])
with open(out, 'w') as file:
    json.dump(design, file, indent=1)
    file.write('\n')
