#!/usr/bin/env python3
# ------------------------------------------------------------------------
# clock_report.py  Insertion, skew and tap arrival on flat timing
# ------------------------------------------------------------------------

# Judges the limits of insertion and skew and three shares of the skew
# budget: the spread of the taps, each tree's leaf spread, and the top's
# tree against the mean of the partitions' trees, each tree measured from
# its tap.

import argparse
import pathlib
import statistics
import sys

INSERTION_PS = 595.0
SKEW_PS = 100.0
TAP_SPREAD_PS = 20.0
# Shares of the skew budget (specification, Clocks, Skew)
LEAF_SPREAD_PS = 25.0
TREE_MEAN_PS = 10.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="level, kind, arrival and pin of each clock sink")
    parser.add_argument("--figures", required=True, help="figures of the same session, with the taps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    args = parser.parse_args()

    sinks_path = pathlib.Path(args.sinks)
    figures_path = pathlib.Path(args.figures)
    for path in (sinks_path, figures_path):
        if not path.exists():
            reason = f"{path} is missing"
            log = figures_path.with_suffix(".log")
            if log.exists():
                errors = [line for line in log.read_text(errors="replace").splitlines()
                          if line.startswith(("FAIL", "Error"))]
                if errors:
                    reason = f"{errors[0].split(': ', 1)[-1].strip()}, see {log}"
            line = f"FAIL clocks: no flat timing at SS in mode func ({reason})"
            pathlib.Path(args.report).write_text(line + "\n")
            print(line)
            return 1

    sinks = []
    for line in sinks_path.read_text().splitlines():
        level, kind, arrival, pin = line.split(maxsplit=3)
        sinks.append((level, kind, float(arrival), pin))
    figures = {}
    for line in figures_path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()

    lines = ["Clock clk on flat timing at SS, mode func, late arrivals with 5% derates", "",
             "Times in ps from the ideal clk edge, with the driving cell that the constraints put on the pin.", ""]
    misses = []

    # Sinks by level
    levels = args.partitions.split() + ["top"]
    header = f"{'Level':<8} {'Flops':>6} {'SRAMs':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Spread':>8}"
    lines += [header, "-" * len(header)]
    means = {}
    spreads = {}
    for level in levels + ["all"]:
        group = [sink for sink in sinks if level in ("all", sink[0])]
        if not group:
            lines.append(f"{level:<8} {'none':>6}")
            misses.append(f"insertion: no clock sink found under {level}")
            continue
        times = [sink[2] for sink in group]
        if level != "all":
            means[level] = statistics.mean(times)
            spreads[level] = max(times) - min(times)
            if spreads[level] > LEAF_SPREAD_PS:
                misses.append(f"leaf spread of {level}'s tree {spreads[level]:.1f} ps, "
                              f"share {LEAF_SPREAD_PS:.0f} ps")
        flops = sum(1 for sink in group if sink[1] == "flop")
        srams = len(group) - flops
        lines.append(f"{level:<8} {flops:>6} {srams:>6} {min(times):>8.1f} {statistics.mean(times):>8.1f} "
                     f"{max(times):>8.1f} {max(times) - min(times):>8.1f}")
    lines.append("")

    if sinks:
        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        insertion = latest[2]
        skew = latest[2] - earliest[2]
        lines.append(f"Latest sink    {latest[2]:8.1f}  {latest[3]}")
        lines.append(f"Earliest sink  {earliest[2]:8.1f}  {earliest[3]}")
        lines.append("")
        if insertion > INSERTION_PS:
            misses.append(f"insertion {insertion:.1f} ps at {latest[3]}, limit {INSERTION_PS:.0f} ps")
        if skew > SKEW_PS:
            misses.append(f"skew {skew:.1f} ps ({earliest[3]} to {latest[3]}), limit {SKEW_PS:.0f} ps")
    else:
        insertion = skew = None

    # Taps of the H-tree
    taps = {}
    lines += [f"{'Tap':<8} {'Arrival':>8}  Pin", "-" * 40]
    for level in levels:
        value = figures.get(f"tap_{level}", "missing")
        if value.startswith("missing"):
            reason = value[len("missing"):].strip() or "no cell input on its clk net"
            lines.append(f"{level:<8} {'none':>8}  {reason}")
            misses.append(f"tap of {level} not found: {reason}")
            continue
        time, pin = value.split(maxsplit=1)
        taps[level] = float(time)
        lines.append(f"{level:<8} {float(time):>8.1f}  {pin}")
    lines.append("")
    if len(taps) >= 2:
        tap_spread = max(taps.values()) - min(taps.values())
        if tap_spread > TAP_SPREAD_PS:
            found = ", ".join(f"{name} {time:.1f}" for name, time in taps.items())
            misses.append(f"tap arrivals spread {tap_spread:.1f} ps over {len(taps)} of {len(levels)} taps "
                          f"({found}), limit {TAP_SPREAD_PS:.0f} ps")
    else:
        tap_spread = None

    # Each tree's mean insertion below its tap; the top's against the
    # partitions' mean
    trees = {level: means[level] - taps[level] for level in levels if level in means and level in taps}
    part_trees = [trees[level] for level in levels[:-1] if level in trees]
    tree_offset = None
    if "top" in trees and part_trees:
        lines += [f"{'Tree':<8} {'Mean below tap':>15}", "-" * 24]
        lines += [f"{level:<8} {value:>15.1f}" for level, value in trees.items()]
        tree_offset = trees["top"] - statistics.mean(part_trees)
        lines += [f"Top's tree against the partitions' mean: {tree_offset:+.1f} ps", ""]
        if abs(tree_offset) > TREE_MEAN_PS:
            misses.append(f"top's tree {tree_offset:+.1f} ps from the partitions' mean tree, "
                          f"share {TREE_MEAN_PS:.0f} ps")
    else:
        misses.append("tree means: the top's tap or no partition's tap was found")

    summary = []
    if insertion is not None:
        summary.append(f"insertion {insertion:.1f} ps (limit {INSERTION_PS:.0f})")
        summary.append(f"skew {skew:.1f} ps (limit {SKEW_PS:.0f})")
    if tap_spread is not None:
        summary.append(f"tap spread {tap_spread:.1f} ps over {len(taps)} taps (limit {TAP_SPREAD_PS:.0f})")
    if spreads:
        worst = max(spreads, key=spreads.get)
        summary.append(f"leaf spread {spreads[worst]:.1f} ps at {worst} (share {LEAF_SPREAD_PS:.0f})")
    if tree_offset is not None:
        summary.append(f"top's tree {tree_offset:+.1f} ps from the partitions' mean (share {TREE_MEAN_PS:.0f})")
    lines.append("Figures: " + ", ".join(summary))
    verdicts = [f"FAIL clocks {miss}" for miss in misses] or ["PASS clocks: " + ", ".join(summary)]
    lines += verdicts

    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
