#!/usr/bin/env python3
# ------------------------------------------------------------------------
# bump_sources.py  Feed points of the top's bump pads
# ------------------------------------------------------------------------
"""Write the [power] feed points of signoff/pcl_top.impl.toml.

Each bump is a square pad on M9. It feeds its rail wherever an M9 strap
of that rail crosses an M8 strap of the same rail under the pad, so each
pad gives several points. The lines between the two marker comments in
the configuration are replaced; everything else stays as it is.

    scripts/bump_sources.py signoff/pcl_top.impl.toml          rewrite the block
    scripts/bump_sources.py signoff/pcl_top.impl.toml --check  fail if it is stale
"""

import sys

# Die, from the top's floorplan
DIE_WIDTH  = 562.68
DIE_HEIGHT = 534.6

# Bump array: each rail on a 100 um square pitch, with columns over the
# partitions' centre lines and VSS 50 um north of VDD, so that rows stand
# 50 um apart with the rails in turn
PARTITION_SIDE = 261.36
COLUMN_PITCH   = 100.0
ROW_PITCH      = 50.0
PAD_SIDE       = 16.0
COLUMNS        = 6
ROWS           = 11

# M8 and M9 straps of the top's grid: first centre of each rail, pitch
STRAP_PITCH = 6.0
STRAP_FIRST = {"VSS": 1.5, "VDD": 4.5}

BEGIN = "# Feed points, written by scripts/bump_sources.py: begin"
END   = "# Feed points, written by scripts/bump_sources.py: end"


def strap_centres(rail, length):
    centres = []
    position = STRAP_FIRST[rail]
    while position + 0.9 <= length:
        centres.append(round(position, 3))
        position += STRAP_PITCH
    return centres


def bump_centres(rail):
    first_x = PARTITION_SIDE / 2 - COLUMN_PITCH
    first_y = (DIE_HEIGHT - (ROWS - 1) * ROW_PITCH) / 2
    first_row = 0 if rail == "VDD" else 1
    return [(first_x + column * COLUMN_PITCH, first_y + row * ROW_PITCH)
            for row in range(first_row, ROWS, 2) for column in range(COLUMNS)]


def feed_points(rail):
    columns = strap_centres(rail, DIE_WIDTH)
    rows = strap_centres(rail, DIE_HEIGHT)
    half = PAD_SIDE / 2
    points = []
    for bump_x, bump_y in bump_centres(rail):
        xs = [x for x in columns if abs(x - bump_x) <= half]
        ys = [y for y in rows if abs(y - bump_y) <= half]
        if not xs or not ys:
            raise SystemExit(f"bump_sources.py: {rail} pad at ({bump_x:.2f}, {bump_y:.2f}) covers no crossing")
        points.extend((x, y) for y in ys for x in xs)
    return points


def block():
    lines = [BEGIN]
    for rail in ("VDD", "VSS"):
        points = feed_points(rail)
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(points), 6):
            row = ", ".join(f'["M9", {x:6.1f}, {y:6.1f}]' for x, y in points[start:start + 6])
            lines.append(f"    {row},")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--check"):
        raise SystemExit(__doc__)
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read().split("\n")
    if BEGIN not in text or END not in text:
        raise SystemExit(f"bump_sources.py: {path} has no marker lines")
    first = text.index(BEGIN)
    last = text.index(END)
    new = text[:first] + block() + text[last + 1:]
    if len(sys.argv) == 3:
        if new != text:
            raise SystemExit(f"bump_sources.py: the feed points in {path} are stale")
        return
    with open(path, "w") as handle:
        handle.write("\n".join(new))


if __name__ == "__main__":
    main()
