#!/usr/bin/env python3
# ------------------------------------------------------------------------
# path_summary.py  Short excerpt of the worst paths of a timing report
# ------------------------------------------------------------------------

# Reads a full path report of the static timer (report_checks) and prints,
# for the path of least slack or the COUNT least, its start, end, slack,
# the clock arrival at launch and at capture, and the data stages that
# take most time. Times are printed in ps; --unit ns scales a report
# written in ns.

import argparse
import re
import sys

POINT = re.compile(r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)")


def paths(text):
    blocks = text.split("Startpoint:")[1:]
    for block in blocks:
        lines = ("Startpoint:" + block).splitlines()
        start = lines[0].split(":", 1)[1].strip()
        end = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:")), "?")
        kind = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Type:")), "?")
        slack = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
        if slack is None:
            raise ValueError(f"no slack line in the path from {start}")
        arrival = lines[:next(i for i, line in enumerate(lines) if "data arrival time" in line)]
        required = lines[len(arrival) + 1:]
        yield start, end, kind, float(slack.group(1)), arrival, required


def points(lines):
    found = []
    for line in lines:
        match = POINT.search(line)
        if match:
            found.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5) or ""))
    return found


def summary(path, scale, stages):
    start, end, kind, slack, arrival, required = path
    launch = points(arrival)
    start_pin = next((index for index, point in enumerate(launch)
                      if point[2].startswith(start.split()[0]) or point[2] == start.split()[0]), None)
    if start_pin is None:
        raise ValueError(f"the start {start} is not a point of its path")
    launch_time = launch[start_pin][1]
    data = launch[start_pin + 1:]
    capture = [point for point in points(required) if point[2].startswith(end.split()[0])]
    lines = [f"  start     {start}", f"  end       {end}",
             f"  slack     {slack * scale:+.1f} ps ({'setup' if kind == 'max' else 'hold'})",
             f"  launch    clock or input at {launch_time * scale:.1f} ps, data path {(data[-1][1] - launch_time) * scale if data else 0.0:.1f} ps"
             f" in {len(data)} stages"]
    if capture:
        lines.append(f"  capture   clock at {capture[0][1] * scale:.1f} ps (with the period for setup)")
    for delay, _, pin, cell in sorted(data, key=lambda point: -point[0])[:stages]:
        lines.append(f"  stage     {delay * scale:6.1f} ps  {pin} ({cell})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--unit", choices=("ps", "ns"), default="ps")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--stages", type=int, default=3)
    parser.add_argument("--type", choices=("max", "min", "any"), default="any")
    args = parser.parse_args()
    scale = 1000.0 if args.unit == "ns" else 1.0
    with open(args.report) as report:
        found = [path for path in paths(report.read()) if args.type in ("any", path[2])]
    if not found:
        print(f"path_summary: no {args.type} path in {args.report}")
        return 1
    for path in sorted(found, key=lambda path: path[3])[:args.count]:
        print("\n".join(summary(path, scale, args.stages)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
