#!/usr/bin/env python3
# ------------------------------------------------------------------------
# test_reports.py  Good and bad inputs for the project's check reports
# ------------------------------------------------------------------------

# Each case is a folder of made-up figures under tests/cases/, written by
# the generator beside them. The report script runs on the folder, and its
# exit code and verdict lines are compared with what the case expects: a
# pass on the good sets, and the named miss on each bad one.

import pathlib
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE.parent.parent / "tests" / "cases"

# Report script and its options beside --figures and --report
SCRIPTS = {
    "clocks":  ["clock_report.py", "--corners", "SS FF"],
    "flat":    ["flat_report.py"],
    "budgets": ["budget_report.py"],
}

# Kind, case, exit code, and the start of every verdict line expected
EXPECTED = [
    ("clocks", "good",           0, ["PASS clocks SS:", "PASS clocks FF:", "PASS clocks: every limit met"]),
    ("clocks", "ss_insertion",   1, ["FAIL clocks SS insertion", "PASS clocks FF:"]),
    ("clocks", "ss_skew",        1, ["FAIL clocks SS skew"]),
    ("clocks", "ss_tap_spread",  1, ["FAIL clocks SS tap arrivals spread"]),
    ("clocks", "ss_leaf_spread", 1, ["FAIL clocks SS leaf spread of u_part3"]),
    ("clocks", "ss_top_tree",    1, ["FAIL clocks SS top's tree +12.0 ps"]),
    ("clocks", "ss_top_tap",     1, ["FAIL clocks SS tap of top not found"]),
    ("clocks", "ss_no_sinks",    1, ["FAIL clocks SS no flat timing at SS", "FAIL clocks: 1 of 2"]),
    ("clocks", "ff_insertion",   1, ["FAIL clocks FF insertion 652.0 ps", "PASS clocks SS:", "FAIL clocks FF:",
                                     "FAIL clocks: 1 of 2 corners miss a limit (FF)"]),
    ("clocks", "ff_leaf_spread", 0, ["note clocks FF leaf spread of u_part1", "PASS clocks FF:",
                                     "PASS clocks: every limit met"]),
    ("clocks", "ff_tap_spread",  1, ["FAIL clocks FF tap arrivals spread 22.0 ps", "PASS clocks SS:"]),
    ("clocks", "ff_no_sinks",    1, ["FAIL clocks FF no flat timing at FF", "PASS clocks SS:"]),
    ("flat", "good",                0, ["PASS flat timing"]),
    ("flat", "ff_func_hold",        1, ["FAIL flat timing FF func hold"]),
    ("flat", "ss_shift_setup",      1, ["FAIL flat timing SS shift setup"]),
    ("flat", "ss_func_unannotated", 1, ["FAIL flat timing SS func: 3 drivers"]),
    ("flat", "ff_shift_missing",    1, ["FAIL flat timing FF shift: no figures"]),
    ("flat", "ss_shift_unconstrained", 1, ["FAIL flat timing SS shift: 9656 unconstrained endpoints"]),
    ("budgets", "good",           0, ["PASS budgets: 8 port groups of 4 copies"]),
    ("budgets", "ss_setup_miss",  1, ["FAIL budgets SS u_part1 wr setup slack -3.0 ps"]),
    ("budgets", "ff_hold_miss",   1, ["FAIL budgets FF u_part2 kin hold slack -1.5 ps"]),
    ("budgets", "ss_no_path",     1, ["FAIL budgets SS u_part0 gen: no setup figure"]),
    ("budgets", "ss_unused_kout", 1, ["FAIL budgets SS u_part1 kout: its 109 pins"]),
    ("budgets", "ff_group_gone",  1, ["FAIL budgets FF u_part3 hit: no hold figure"]),
    ("budgets", "ff_no_file",     1, ["FAIL budgets FF: no boundary figures"]),
]


def run_case(kind, case, scratch):
    script, *options = SCRIPTS[kind]
    return subprocess.run([sys.executable, str(HERE / script), *options, "--figures", str(CASES / kind / case),
                           "--report", str(scratch / f"{kind}_{case}.rpt")], capture_output=True, text=True)


def main():
    passed = failed = 0

    def record(ok, name, note=None):
        nonlocal passed, failed
        if note and not ok:
            print(f"  {note}")
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        passed += ok
        failed += not ok

    # The committed sets must be what the generator writes
    generator = subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--check"],
                               capture_output=True, text=True)
    record(generator.returncode == 0, "cases equal to their generator",
           (generator.stdout + generator.stderr).strip()[-400:])

    # Every case folder has an expectation, and every expectation a folder
    listed = {(kind, case) for kind, case, _, _ in EXPECTED}
    found = {(kind, path.name) for kind in SCRIPTS for path in (CASES / kind).glob("*") if path.is_dir()}
    for kind, case in sorted(found - listed):
        record(False, f"{kind} {case}", "case folder without an expectation")
    for kind, case in sorted(listed - found):
        record(False, f"{kind} {case}", "no case folder")

    with tempfile.TemporaryDirectory() as folder:
        scratch = pathlib.Path(folder)
        for kind, case, code, verdicts in EXPECTED:
            if (kind, case) not in found:
                continue
            result = run_case(kind, case, scratch)
            lines = result.stdout.splitlines()
            absent = [verdict for verdict in verdicts if not any(line.startswith(verdict) for line in lines)]
            ok = result.returncode == code and not absent
            seen = [line for line in lines if line.startswith(("PASS", "FAIL"))] or [result.stderr.strip()[-200:]]
            record(ok, f"{kind} {case}",
                   f"expected exit {code} and {absent or verdicts}, got exit {result.returncode}: {seen}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
