#!/usr/bin/env python3
# ------------------------------------------------------------------------
# test_reports.py  Good and bad inputs for the clock and flat timing reports
# ------------------------------------------------------------------------

# Each case writes small figures into a scratch folder, runs one report
# script on them and compares its exit code and verdict line with what the
# case expects: a pass on the good set, and the named miss on each bad one.
# The figures are made up for the test and come from no run.

import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
LEVELS = ["u_part0", "u_part1", "u_part2", "u_part3", "top"]


# ------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------

def clock_inputs(tap=None, spread=None, late=None):
    """Sinks and taps of a clean tree: taps at 200 ps, sinks 230 to 250 ps
    below them. Keyword arguments move one level's tap, widen one level's
    leaf spread, or move one level's sinks later."""
    tap = tap or {}
    spread = spread or {}
    late = late or {}
    sinks = []
    figures = ["cells 100", "setup_wns 10.0"]
    for level in LEVELS:
        tap_time = 200.0 + tap.get(level, 0.0)
        figures.append(f"tap_{level} {tap_time:.1f} {level}/clkbuf_0_clk/A")
        width = spread.get(level, 20.0)
        for index in range(11):
            arrival = tap_time + 230.0 + late.get(level, 0.0) + width * index / 10
            sinks.append(f"{level} flop {arrival:.1f} {level}/r{index}/CLK")
    return "\n".join(sinks) + "\n", "\n".join(figures) + "\n"


def run_clock(folder, sinks, figures):
    sinks_path = folder / "clock_sinks.txt"
    figures_path = folder / "SS_func.txt"
    for path in (sinks_path, figures_path):
        path.unlink(missing_ok=True)
    if sinks is not None:
        sinks_path.write_text(sinks)
    if figures is not None:
        figures_path.write_text(figures)
    return subprocess.run([sys.executable, str(HERE / "clock_report.py"), "--sinks", str(sinks_path),
                           "--figures", str(figures_path), "--report", str(folder / "clocks.rpt")],
                          capture_output=True, text=True)


def clock_cases():
    good = clock_inputs()
    no_top_tap = good[1].replace("tap_top ", "tap_gone ")
    return [
        ("clocks, clean tree", good, 0, "PASS clocks"),
        ("clocks, insertion over 595 ps", clock_inputs(late={level: 150.0 for level in LEVELS}), 1,
         "FAIL clocks insertion"),
        ("clocks, skew over 100 ps", clock_inputs(tap={"u_part2": 15.0}, late={"u_part2": 90.0}), 1,
         "FAIL clocks skew"),
        ("clocks, taps 25 ps apart", clock_inputs(tap={"u_part1": 25.0}), 1, "FAIL clocks tap arrivals spread"),
        ("clocks, leaf spread 30 ps", clock_inputs(spread={"u_part3": 30.0}), 1, "FAIL clocks leaf spread of u_part3"),
        ("clocks, top's tree 12 ps late", clock_inputs(late={"top": 12.0}), 1, "FAIL clocks top's tree +12.0 ps"),
        ("clocks, top's tap missing", (good[0], no_top_tap), 1, "FAIL clocks tap of top not found"),
        ("clocks, no sinks file", (None, good[1]), 1, "FAIL clocks: no flat timing"),
    ]


# ------------------------------------------------------------------------
# Flat timing report
# ------------------------------------------------------------------------

def flat_figures(setup=10.0, hold=5.0, unannotated=0):
    return (f"cells 100\nregisters 10\nunannotated_drivers {unannotated}\npartly_annotated_drivers 0\n"
            f"setup_wns {setup}\nsetup_tns 0.0\nhold_wns {hold}\nhold_tns {min(hold, 0.0)}\n")


def run_flat(folder, figures):
    for path in folder.glob("*_*.txt"):
        path.unlink()
    for name, text in figures.items():
        (folder / f"{name}.txt").write_text(text)
    return subprocess.run([sys.executable, str(HERE / "flat_report.py"), "--figures", str(folder),
                           "--report", str(folder / "flat.rpt")], capture_output=True, text=True)


def flat_cases():
    clean = {f"{corner}_{mode}": flat_figures() for corner in ("SS", "FF") for mode in ("func", "shift")}
    hold_miss = dict(clean, FF_func=flat_figures(hold=-2.0))
    setup_miss = dict(clean, SS_shift=flat_figures(setup=-1.0))
    unannotated = dict(clean, SS_func=flat_figures(unannotated=3))
    missing = {name: text for name, text in clean.items() if name != "FF_shift"}
    return [
        ("flat timing, clean", clean, 0, "PASS flat timing"),
        ("flat timing, hold miss at FF", hold_miss, 1, "FAIL flat timing FF func hold"),
        ("flat timing, setup miss in shift", setup_miss, 1, "FAIL flat timing SS shift setup"),
        ("flat timing, drivers without parasitics", unannotated, 1, "FAIL flat timing SS func: 3 drivers"),
        ("flat timing, one session missing", missing, 1, "FAIL flat timing FF shift: no figures"),
    ]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch)
        results = [(name, run_clock(folder, *inputs), code, verdict)
                   for name, inputs, code, verdict in clock_cases()]
        results += [(name, run_flat(folder, inputs), code, verdict)
                    for name, inputs, code, verdict in flat_cases()]
    for name, result, code, verdict in results:
        lines = result.stdout.splitlines()
        ok = result.returncode == code and any(line.startswith(verdict) for line in lines)
        if ok:
            passed += 1
        else:
            failed += 1
            seen = next((line for line in lines if line.startswith(("PASS", "FAIL"))), result.stderr.strip()[-200:])
            print(f"  expected exit {code} and '{verdict}', got exit {result.returncode}: {seen}")
        print(f"{'PASS' if ok else 'FAIL'} {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
