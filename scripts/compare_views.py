#!/usr/bin/env python3
"""Compare two Liberty timing views of skip_engine arc by arc.

Usage: compare_views.py OLD.lib NEW.lib

Reads every value of every timing group's tables (pin, related pin, timing type) in both
files and prints, for each timing type, how many arcs changed and the range of the change
(NEW minus OLD, in ps). Exits 1 if the files do not hold the same arcs or a value cannot
be read.
"""
import re
import sys


def arcs(path):
    result = {}
    pin = None
    lines = open(path).read().splitlines()
    i = 0
    while i < len(lines):
        line = lines[i].strip()
        m = re.match(r'pin\("([^"]+)"\)', line)
        if m:
            pin = m.group(1)
        if line.startswith('timing()'):
            related, kind, values = None, None, []
            depth = 0
            while True:
                text = lines[i]
                depth += text.count('{') - text.count('}')
                m = re.search(r'related_pin : "([^"]+)"', text)
                if m:
                    related = m.group(1)
                m = re.search(r'timing_type : (\w+)', text)
                if m:
                    kind = m.group(1)
                m = re.search(r'(\w+)\(\w+\) *\{', text)
                if m:
                    table = m.group(1)
                m = re.search(r'values\("([^"]+)"\)', text)
                if m:
                    for n, value in enumerate(m.group(1).split(',')):
                        values.append((f'{table}[{n}]', float(value)))
                i += 1
                if depth == 0:
                    break
            for table, value in values:
                key = (pin, related, kind or 'combinational', table)
                if key in result:
                    sys.exit(f'{path}: arc {key} twice')
                result[key] = value
            continue
        i += 1
    if not result:
        sys.exit(f'{path}: no arcs read')
    return result


old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
if old.keys() != new.keys():
    print(f'arcs differ: {len(old.keys() - new.keys())} only in old, '
          f'{len(new.keys() - old.keys())} only in new')
    sys.exit(1)
by_kind = {}
for key in old:
    by_kind.setdefault(key[2], []).append((new[key] - old[key], key))
for kind in sorted(by_kind):
    deltas = by_kind[kind]
    changed = [d for d in deltas if abs(d[0]) > 1e-4]
    if changed:
        low, high = min(changed), max(changed)
        print(f'{kind}: {len(changed)} of {len(deltas)} arcs changed, '
              f'{low[0]:+.2f} ps ({low[1][0]}) to {high[0]:+.2f} ps ({high[1][0]})')
    else:
        print(f'{kind}: 0 of {len(deltas)} arcs changed')
