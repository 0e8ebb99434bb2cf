#!/usr/bin/env python3
# ------------------------------------------------------------------------
# make_cases.py  Writes the report scripts' good and bad figure sets
# ------------------------------------------------------------------------

# Every file in clocks/, flat/ and budgets/ beside this script is written
# by it. The figures are made up and come from no run. With --check the
# sets are written to a scratch folder and compared with those committed.

import argparse
import filecmp
import pathlib
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
KINDS = ("clocks", "flat", "budgets")
HEADER = "# Written by tests/cases/make_cases.py, made-up figures from no run\n"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LEVELS = PARTITIONS + ["top"]


# ------------------------------------------------------------------------
# Clock sinks and taps
# ------------------------------------------------------------------------

# A clean tree at each corner: taps at TAP ps, sinks from BELOW to
# BELOW + WIDTH ps under them
CLEAN_TREE = {"SS": (200.0, 230.0, 20.0), "FF": (110.0, 130.0, 12.0)}


def clock_corner(corner, tap=None, spread=None, late=None):
    """Sinks and session figures of one corner. Keyword arguments move one
    level's tap, widen one level's leaf spread, or move its sinks later."""
    tap = tap or {}
    spread = spread or {}
    late = late or {}
    tap_base, below, width_base = CLEAN_TREE[corner]
    sinks = []
    figures = ["cells 100", "setup_wns 10.0"]
    for level in LEVELS:
        tap_time = tap_base + tap.get(level, 0.0)
        figures.append(f"tap_{level} {tap_time:.1f} {level}/clkbuf_0_clk/A")
        width = spread.get(level, width_base)
        for index in range(11):
            arrival = tap_time + below + late.get(level, 0.0) + width * index / 10
            sinks.append(f"{level} flop {arrival:.1f} {level}/r{index}/CLK")
    return {f"clock_sinks_{corner}.txt": sinks, f"{corner}_func.txt": figures}


def clock_set(ss=None, ff=None):
    files = clock_corner("SS", **(ss or {}))
    files.update(clock_corner("FF", **(ff or {})))
    return files


def clock_cases():
    every_level = {level: 150.0 for level in LEVELS}
    no_top_tap = clock_set()
    no_top_tap["SS_func.txt"] = [line.replace("tap_top ", "tap_gone ") for line in no_top_tap["SS_func.txt"]]
    no_ss_sinks = clock_set()
    del no_ss_sinks["clock_sinks_SS.txt"]
    no_ff_sinks = clock_set()
    del no_ff_sinks["clock_sinks_FF.txt"]
    return {
        "good":             clock_set(),
        "ss_insertion":     clock_set(ss={"late": every_level}),
        "ss_skew":          clock_set(ss={"tap": {"u_part2": 15.0}, "late": {"u_part2": 90.0}}),
        "ss_tap_spread":    clock_set(ss={"tap": {"u_part1": 25.0}}),
        "ss_leaf_spread":   clock_set(ss={"spread": {"u_part3": 30.0}}),
        "ss_top_tree":      clock_set(ss={"late": {"top": 12.0}}),
        "ss_top_tap":       no_top_tap,
        "ss_no_sinks":      no_ss_sinks,
        "ff_insertion":     clock_set(ff={"late": {level: 400.0 for level in LEVELS}}),
        "ff_leaf_spread":   clock_set(ff={"spread": {"u_part1": 27.0}}),
        "ff_tap_spread":    clock_set(ff={"tap": {"top": -22.0}}),
        "ff_no_sinks":      no_ff_sinks,
    }


# ------------------------------------------------------------------------
# Flat timing figures
# ------------------------------------------------------------------------

def flat_figures(setup=10.0, hold=5.0, unannotated=0, unconstrained=0):
    return ["cells 100", "registers 10", f"unannotated_drivers {unannotated}", "partly_annotated_drivers 0",
            f"unconstrained_endpoints {unconstrained}", f"setup_wns {setup}", "setup_tns 0.0", f"hold_wns {hold}", f"hold_tns {min(hold, 0.0)}"]


def flat_cases():
    clean = {f"{corner}_{mode}.txt": flat_figures() for corner in ("SS", "FF") for mode in ("func", "shift")}
    missing = dict(clean)
    del missing["FF_shift.txt"]
    return {
        "good":               clean,
        "ff_func_hold":       dict(clean, **{"FF_func.txt": flat_figures(hold=-2.0)}),
        "ss_shift_setup":     dict(clean, **{"SS_shift.txt": flat_figures(setup=-1.0)}),
        "ss_func_unannotated": dict(clean, **{"SS_func.txt": flat_figures(unannotated=3)}),
        "ff_shift_missing":   missing,
        "ss_shift_unconstrained": dict(clean, **{"SS_shift.txt": flat_figures(unconstrained=9656)}),
    }


# ------------------------------------------------------------------------
# Boundary slack
# ------------------------------------------------------------------------

GROUPS = [("kin", "in"), ("gen", "in"), ("wr", "in"), ("rst_n", "in"), ("scan_in", "in"),
          ("kout", "out"), ("hit", "out"), ("scan_out", "out")]
CLEAN_SLACK = {"setup": 120.0, "hold": 20.0}


def boundary(check, changed=None, drop=()):
    """One corner's boundary lines. changed maps (partition, group) to the
    value and note that replace the clean figure; drop removes lines."""
    changed = changed or {}
    changed.setdefault(("u_part3", "kout"), "unused   its 109 pins reach no cell outside the partition")
    lines = []
    for index, partition in enumerate(PARTITIONS):
        for number, (group, side) in enumerate(GROUPS):
            if (partition, group) in drop:
                continue
            slack = CLEAN_SLACK[check] + 10 * index + number
            value = changed.get((partition, group), f"{slack:8.1f}  top/r{number}/QN  {partition}/r{number}/D")
            lines.append(f"{partition:<10} {group:<9} {side:<4} {check:<6} {value}")
    return lines


def budget_set(setup=None, hold=None, setup_drop=(), hold_drop=()):
    return {"boundary_SS_func.txt": boundary("setup", setup, setup_drop),
            "boundary_FF_func.txt": boundary("hold", hold, hold_drop)}


def budget_cases():
    no_ff = budget_set()
    del no_ff["boundary_FF_func.txt"]
    return {
        "good":            budget_set(),
        "ss_setup_miss":   budget_set(setup={("u_part1", "wr"): "    -3.0  top/w230/QN  u_part1/w230/D"}),
        "ff_hold_miss":    budget_set(hold={("u_part2", "kin"): "    -1.5  u_part1/k65/QN  u_part2/k65/D"}),
        "ss_no_path":      budget_set(setup={("u_part0", "gen"): "missing  no timed path through its 8 pins"}),
        "ss_unused_kout":  budget_set(setup={("u_part1", "kout"): "unused   its 109 pins reach no cell outside"}),
        "ff_group_gone":   budget_set(hold_drop={("u_part3", "hit")}),
        "ff_no_file":      no_ff,
    }


# ------------------------------------------------------------------------
# Writing and checking
# ------------------------------------------------------------------------

def write_all(root):
    for kind, cases in (("clocks", clock_cases()), ("flat", flat_cases()), ("budgets", budget_cases())):
        for case, files in cases.items():
            folder = root / kind / case
            folder.mkdir(parents=True, exist_ok=True)
            for name, lines in files.items():
                (folder / name).write_text(HEADER + "\n".join(lines) + "\n")


def differences(root):
    found = []
    for kind in KINDS:
        made = {path.relative_to(root) for path in (root / kind).rglob("*") if path.is_file()}
        kept = {path.relative_to(HERE) for path in (HERE / kind).rglob("*") if path.is_file()}
        found += [f"missing {name}" for name in sorted(made - kept)]
        found += [f"not written by the generator: {name}" for name in sorted(kept - made)]
        found += [f"differs from the generator: {name}" for name in sorted(made & kept)
                  if not filecmp.cmp(root / name, HERE / name, shallow=False)]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare the committed sets with the generator")
    args = parser.parse_args()

    if not args.check:
        write_all(HERE)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        root = pathlib.Path(scratch)
        write_all(root)
        found = differences(root)
    for line in found:
        print(f"  {line}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
