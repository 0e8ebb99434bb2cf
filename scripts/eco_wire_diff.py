#!/usr/bin/env python3
# ------------------------------------------------------------------------
# eco_wire_diff.py  Wires that an ECO changed, from two DEF files
# ------------------------------------------------------------------------

"""Compares the routed signal nets of two DEF files of one design.

Prints how many nets gained, lost or changed wires, how many of the
changed ones the ECO routed again on purpose (the list in its change
report), and, for the others, how far their changed wires lie from the
nearest added cell. Fails when the DEF files can't be read.
"""

import argparse
import math
import re
import sys

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')


def read_nets(path):
    """Net name to the set of its routed segments, as text."""
    nets = {}
    units = None
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if not inside:
                if line.startswith('NETS '):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(';'):
                text = ' '.join(entry)
                entry = []
                name = text.split()[1]
                segments = set()
                for part in re.split(r'\s(?=(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s)', text):
                    words = part.split()
                    if words and words[0] in ('NEW', '+'):
                        segments.add(' '.join(words[2:] if words[0] == '+' else words[1:]).rstrip(' ;'))
                nets[name] = segments
    if units is None or not nets:
        sys.exit(f'eco_wire_diff: no units or nets read from {path}')
    return nets, units


def points(segments):
    for segment in segments:
        last = None
        for x, y in POINT.findall(segment):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            last = (x, y)
            yield last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start', help='DEF before the ECO')
    parser.add_argument('end', help='DEF after the ECO')
    parser.add_argument('changes', help="the ECO's change report")
    args = parser.parse_args()

    before, units = read_nets(args.start)
    after, _ = read_nets(args.end)

    rerouted = set()
    added_cells = []
    section = None
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if line and not line.startswith(' '):
                section = words[0] if words else None
                continue
            if section == 'Routed' and words:
                rerouted.add(words[0])
            if section == 'Added' and len(words) >= 4:
                added_cells.append((float(words[2]) * units, float(words[3]) * units))
    if not rerouted or not added_cells:
        sys.exit(f'eco_wire_diff: no rerouted nets or added cells in {args.changes}')

    new = sorted(set(after) - set(before))
    gone = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    planned = [name for name in changed + new if name in rerouted]
    others = [name for name in changed if name not in rerouted]

    print(f'nets before {len(before)}, after {len(after)}')
    print(f'nets added {len(new)}, removed {len(gone)}, with changed wires {len(changed)}')
    print(f'routed again by the ECO: {len(rerouted)} listed, {len(planned)} changed or new')
    print(f'changed beyond the ECO list: {len(others)}')
    for name in others:
        moved = (before[name] ^ after[name])
        distance = min(math.hypot(x - cx, y - cy) for x, y in points(moved) for cx, cy in added_cells)
        print(f'  {name:40s} {len(moved):4d} segments, {distance / units:7.2f} um from the nearest added cell')


if __name__ == '__main__':
    main()
