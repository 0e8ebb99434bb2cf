#!/usr/bin/env python3
# ------------------------------------------------------------------------
# clock_report.py  Insertion, skew and tap arrival on flat timing
# ------------------------------------------------------------------------

# Judges the limits of insertion, skew and tap spread at every corner, and
# two shares of the skew budget at the corners that the specification
# reads them at (SS): each tree's leaf spread, and the top's tree against
# the mean of the partitions' trees, each tree measured from its tap.
# Elsewhere the shares are printed as notes.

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


def data_lines(path):
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def session_error(figures_path):
    log = figures_path.with_suffix(".log")
    if not log.exists():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("FAIL", "Error")):
            return f"{line.split(': ', 1)[-1].strip()}, see {log}"
    return None


# ------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------

def judge_corner(corner, sinks_path, figures_path, partitions, shares):
    """Returns the report lines, the misses, the notes and the figures of
    one corner. Shares beyond their budget are misses only where shares
    is true."""
    lines = [f"Corner {corner}", ""]
    figures = {}
    notes = []

    for path in (sinks_path, figures_path):
        if not path.exists():
            reason = session_error(figures_path) or f"{path} is missing"
            miss = f"no flat timing at {corner} in mode func ({reason})"
            return lines + [f"{miss}", ""], [miss], notes, figures

    sinks = []
    for number, line in enumerate(data_lines(sinks_path), 1):
        fields = line.split(maxsplit=3)
        try:
            sinks.append((fields[0], fields[1], float(fields[2]), fields[3]))
        except (IndexError, ValueError):
            miss = f"line {number} of {sinks_path} not understood: {line.strip()}"
            return lines + [miss, ""], [miss], notes, figures
    session = {}
    for line in data_lines(figures_path):
        name, _, value = line.partition(" ")
        session[name] = value.strip()

    misses = []

    # Sinks by level
    levels = partitions + ["top"]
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
                (misses if shares else notes).append(f"leaf spread of {level}'s tree {spreads[level]:.1f} ps, "
                                                     f"share {LEAF_SPREAD_PS:.0f} ps")
        flops = sum(1 for sink in group if sink[1] == "flop")
        srams = len(group) - flops
        lines.append(f"{level:<8} {flops:>6} {srams:>6} {min(times):>8.1f} {statistics.mean(times):>8.1f} "
                     f"{max(times):>8.1f} {max(times) - min(times):>8.1f}")
    lines.append("")

    if sinks:
        earliest = min(sinks, key=lambda sink: sink[2])
        latest = max(sinks, key=lambda sink: sink[2])
        figures["insertion"] = latest[2]
        figures["skew"] = latest[2] - earliest[2]
        lines.append(f"Latest sink    {latest[2]:8.1f}  {latest[3]}")
        lines.append(f"Earliest sink  {earliest[2]:8.1f}  {earliest[3]}")
        lines.append("")
        if figures["insertion"] > INSERTION_PS:
            misses.append(f"insertion {figures['insertion']:.1f} ps at {latest[3]}, limit {INSERTION_PS:.0f} ps")
        if figures["skew"] > SKEW_PS:
            misses.append(f"skew {figures['skew']:.1f} ps ({earliest[3]} to {latest[3]}), limit {SKEW_PS:.0f} ps")

    # Taps of the H-tree
    taps = {}
    lines += [f"{'Tap':<8} {'Arrival':>8}  Pin", "-" * 40]
    for level in levels:
        value = session.get(f"tap_{level}", "missing")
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
        figures["tap_spread"] = max(taps.values()) - min(taps.values())
        figures["taps"] = len(taps)
        if figures["tap_spread"] > TAP_SPREAD_PS:
            found = ", ".join(f"{name} {time:.1f}" for name, time in taps.items())
            misses.append(f"tap arrivals spread {figures['tap_spread']:.1f} ps over {len(taps)} of {len(levels)} "
                          f"taps ({found}), limit {TAP_SPREAD_PS:.0f} ps")

    if spreads:
        worst = max(spreads, key=spreads.get)
        figures["leaf_spread"] = spreads[worst]
        figures["leaf_level"] = worst

    # Each tree's mean insertion below its tap; the top's against the
    # partitions' mean
    trees = {level: means[level] - taps[level] for level in levels if level in means and level in taps}
    part_trees = [trees[level] for level in partitions if level in trees]
    if "top" in trees and part_trees:
        lines += [f"{'Tree':<8} {'Mean below tap':>15}", "-" * 24]
        lines += [f"{level:<8} {value:>15.1f}" for level, value in trees.items()]
        figures["tree_offset"] = trees["top"] - statistics.mean(part_trees)
        lines += [f"Top's tree against the partitions' mean: {figures['tree_offset']:+.1f} ps", ""]
        if abs(figures["tree_offset"]) > TREE_MEAN_PS:
            (misses if shares else notes).append(f"top's tree {figures['tree_offset']:+.1f} ps from the partitions' "
                                                 f"mean tree, share {TREE_MEAN_PS:.0f} ps")
    else:
        misses.append("tree means: the top's tap or no partition's tap was found")

    return lines, misses, notes, figures


def summary(figures):
    parts = []
    if "insertion" in figures:
        parts.append(f"insertion {figures['insertion']:.1f} ps (limit {INSERTION_PS:.0f})")
        parts.append(f"skew {figures['skew']:.1f} ps (limit {SKEW_PS:.0f})")
    if "tap_spread" in figures:
        parts.append(f"tap spread {figures['tap_spread']:.1f} ps over {figures['taps']} taps "
                     f"(limit {TAP_SPREAD_PS:.0f})")
    if "leaf_spread" in figures:
        parts.append(f"leaf spread {figures['leaf_spread']:.1f} ps at {figures['leaf_level']} "
                     f"(share {LEAF_SPREAD_PS:.0f})")
    if "tree_offset" in figures:
        parts.append(f"top's tree {figures['tree_offset']:+.1f} ps from the partitions' mean "
                     f"(share {TREE_MEAN_PS:.0f})")
    return ", ".join(parts) or "no figures"


def cell(figures, name, form):
    return format(figures[name], form) if name in figures else "none"


# ------------------------------------------------------------------------
# Both corners
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True,
                        help="folder of clock_sinks_CORNER.txt and CORNER_func.txt of each corner")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--share-corners", default="SS",
                        help="corners at which the shares of the skew budget are judged")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    args = parser.parse_args()

    folder = pathlib.Path(args.figures)
    corners = args.corners.split()
    share_corners = args.share_corners.split()
    partitions = args.partitions.split()
    lines = ["Clock clk on flat timing, mode func, late arrivals with 5% derates", "",
             "Times in ps from the ideal clk edge, with the driving cell that the constraints put on the pin.", ""]
    results = {}
    for corner in corners:
        corner_lines, misses, notes, figures = judge_corner(corner, folder / f"clock_sinks_{corner}.txt",
                                                            folder / f"{corner}_func.txt", partitions,
                                                            corner in share_corners)
        lines += corner_lines
        results[corner] = (misses, notes, figures)

    # Figures of every corner against the limits
    header = (f"{'Corner':<8} {'Insertion':>10} {'Skew':>8} {'Tap spread':>11} {'Leaf spread':>12} "
              f"{'Top tree':>9}")
    lines += [header, "-" * len(header),
              f"{'Limit':<8} {INSERTION_PS:>10.0f} {SKEW_PS:>8.0f} {TAP_SPREAD_PS:>11.0f} {LEAF_SPREAD_PS:>12.0f} "
              f"{TREE_MEAN_PS:>9.0f}"]
    for corner, (misses, notes, figures) in results.items():
        lines.append(f"{corner:<8} {cell(figures, 'insertion', '>10.1f'):>10} {cell(figures, 'skew', '>8.1f'):>8} "
                     f"{cell(figures, 'tap_spread', '>11.1f'):>11} {cell(figures, 'leaf_spread', '>12.1f'):>12} "
                     f"{cell(figures, 'tree_offset', '>+9.1f'):>9}")
    lines.append("")

    failed = [corner for corner, (misses, _, _) in results.items() if misses]
    for corner, (misses, notes, _) in results.items():
        lines += [f"FAIL clocks {corner} {miss}" for miss in misses]
        lines += [f"note clocks {corner} {note}, not judged at {corner}" for note in notes]
    for corner, (misses, _, figures) in results.items():
        shares = "" if corner in share_corners else "; shares not judged"
        lines.append(f"{'FAIL' if misses else 'PASS'} clocks {corner}: {summary(figures)}{shares}")
    if failed:
        lines.append(f"FAIL clocks: {len(failed)} of {len(corners)} corners miss a limit ({' '.join(failed)})")
    else:
        lines.append(f"PASS clocks: every limit met at {' and '.join(corners)}")

    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    return 1 if failed or not corners else 0


if __name__ == "__main__":
    sys.exit(main())
