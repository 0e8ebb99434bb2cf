#!/usr/bin/env python3
# ------------------------------------------------------------------------
# budget_report.py  Partition port budgets against flat boundary slack
# ------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Port delays of mode func, in ps against the partition's mean clock
# arrival, as the partition's constraints set them (Partition budgets,
# section 5).
BUDGET_SOURCE = "Partition budgets, section 5, and the partition's constraints in mode func"
BUDGETS = [
    # group     side   max   min
    ("kin",      "in",  400,   20),
    ("gen",      "in",  500,   20),
    ("wr",       "in",  420,   20),
    ("rst_n",    "in",  500,   20),
    ("scan_in",  "in",  500,  -10),
    ("kout",     "out", 380,  -45),
    ("hit",      "out", 400,  -30),
    ("scan_out", "out", 300,  -30),
]

# Setup is read on the slow corner, hold on the fast one
CHECKS = [("SS", "setup"), ("FF", "hold")]


def session_error(log):
    if not log.exists():
        return "the session did not run"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("FAIL", "Error")):
            return f"{line.split(': ', 1)[-1].strip()} ({log})"
    return f"the session stopped early ({log})"


def read_boundary(path, check, misses):
    """Figures of one file as {(partition, group): (value, rest)}."""
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(maxsplit=5)
        if len(fields) < 5 or fields[3] != check:
            misses.append(f"line {number} of {path} not understood: {line.strip()}")
            continue
        partition, group, _, _, value = fields[:5]
        rest = fields[5] if len(fields) > 5 else ""
        if value not in ("missing", "unused"):
            try:
                value = float(value)
            except ValueError:
                misses.append(f"line {number} of {path} not understood: {line.strip()}")
                continue
        figures[(partition, group)] = (value, rest)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of boundary_CORNER_func.txt files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partitions", default="u_part0 u_part1 u_part2 u_part3")
    args = parser.parse_args()

    folder = pathlib.Path(args.figures)
    partitions = args.partitions.split()
    groups = [budget[0] for budget in BUDGETS]
    misses = []

    # Figures of each corner
    figures = {}
    for corner, check in CHECKS:
        path = folder / f"boundary_{corner}_func.txt"
        if not path.exists():
            misses.append(f"{corner}: no boundary figures, {session_error(folder / f'{corner}_func.log')}")
            figures[corner] = {}
            continue
        figures[corner] = read_boundary(path, check, misses)
        for partition, group in figures[corner]:
            if group not in groups or partition not in partitions:
                misses.append(f"{corner} {partition} {group}: not in the budget list or the partitions")

    # The last partition's key out drives nothing
    may_be_unused = {(partitions[-1], "kout")} if partitions else set()
    for corner, check in CHECKS:
        if not figures[corner]:
            continue
        for partition in partitions:
            for group in groups:
                value, rest = figures[corner].get((partition, group), ("missing", "no line in the file"))
                if value == "missing":
                    misses.append(f"{corner} {partition} {group}: no {check} figure ({rest})")
                elif value == "unused" and (partition, group) not in may_be_unused:
                    misses.append(f"{corner} {partition} {group}: {rest}")
                elif value != "unused" and value < 0:
                    misses.append(f"{corner} {partition} {group} {check} slack {value:.1f} ps ({rest})")

    # Table
    lines = ["Partition port budgets against flat boundary slack, mode func", "",
             f"Budgets in ps from {BUDGET_SOURCE}. Slack in ps, the worst path through the group's",
             "pins of each copy, setup at SS and hold at FF, with extracted parasitics and 5% derates.", ""]
    width = 9 * len(partitions)
    header = (f"{'Group':<9} {'Side':<4} {'Max':>5} {'Min':>5}  {'Setup slack at SS':<{width}}  "
              f"{'Hold slack at FF'}")
    names = " ".join(f"{partition:>8}" for partition in partitions)
    lines += [header, f"{'':<26}  {names}  {names}", "-" * (26 + 2 * width + 4)]

    def cell(corner, partition, group):
        value, _ = figures[corner].get((partition, group), ("none", ""))
        return f"{value:>8.1f}" if isinstance(value, float) else f"{value:>8}"

    for group, side, budget_max, budget_min in BUDGETS:
        setup = " ".join(cell("SS", partition, group) for partition in partitions)
        hold = " ".join(cell("FF", partition, group) for partition in partitions)
        lines.append(f"{group:<9} {side:<4} {budget_max:>5} {budget_min:>5}  {setup}  {hold}")
    lines.append("")

    # Worst path of each group
    worst_lines = ["Worst path of each group over the copies", ""]
    for corner, check in CHECKS:
        for group in groups:
            found = [(value, partition, rest) for (partition, name), (value, rest) in figures[corner].items()
                     if name == group and isinstance(value, float)]
            if found:
                value, partition, rest = min(found)
                worst_lines.append(f"{corner} {check:<5} {group:<9} {value:>8.1f}  {partition}  {rest}")
    worst_lines.append("")

    found = {corner: [(value, partition, group) for (partition, group), (value, _) in figures[corner].items()
                      if isinstance(value, float)] for corner, _ in CHECKS}
    if not misses and not (found["SS"] and found["FF"]):
        misses.append("no slack figure at either corner")
    if misses:
        verdicts = [f"FAIL budgets {miss}" for miss in misses]
    else:
        worst_setup = min(found["SS"])
        worst_hold = min(found["FF"])
        verdicts = [f"PASS budgets: {len(groups)} port groups of {len(partitions)} copies, worst setup "
                    f"{worst_setup[0]:.1f} ps ({worst_setup[1]} {worst_setup[2]}), worst hold "
                    f"{worst_hold[0]:.1f} ps ({worst_hold[1]} {worst_hold[2]})"]

    pathlib.Path(args.report).write_text("\n".join(lines + worst_lines + verdicts) + "\n")
    print("\n".join(lines[5:] + verdicts))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
