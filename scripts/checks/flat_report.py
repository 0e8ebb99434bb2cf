#!/usr/bin/env python3
# ------------------------------------------------------------------------
# flat_report.py  Flat timing slack per mode and corner
# ------------------------------------------------------------------------

import argparse
import pathlib
import sys


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    return figures


def session_error(log):
    if not log.exists():
        return "the session did not run"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(("FAIL", "Error")):
            return f"{line.split(': ', 1)[-1].strip()} ({log})"
    return f"the session stopped early ({log})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of CORNER_MODE.txt files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--inputs", default="", help="files read, for the report")
    args = parser.parse_args()

    folder = pathlib.Path(args.figures)
    rows = []
    misses = []
    for corner in args.corners.split():
        for mode in args.modes.split():
            path = folder / f"{corner}_{mode}.txt"
            if not path.exists():
                misses.append(f"{corner} {mode}: no figures, {session_error(folder / f'{corner}_{mode}.log')}")
                rows.append((corner, mode, None))
                continue
            figures = read_figures(path)
            rows.append((corner, mode, figures))
            for check in ("setup", "hold"):
                wns = float(figures[f"{check}_wns"])
                tns = float(figures[f"{check}_tns"])
                if wns < 0 or tns < 0:
                    misses.append(f"{corner} {mode} {check} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            if "unconstrained_endpoints" not in figures:
                misses.append(f"{corner} {mode}: no count of unconstrained endpoints")
            elif int(figures["unconstrained_endpoints"]) > 0:
                misses.append(f"{corner} {mode}: {figures['unconstrained_endpoints']} unconstrained endpoints")
            if int(figures["unannotated_drivers"]) > 0:
                misses.append(f"{corner} {mode}: {figures['unannotated_drivers']} drivers without parasitics")

    lines = ["Flat timing of pcl_top with four pcl_part instances, extracted parasitics, 5% derates",
             "", "Times in ps.", ""]
    header = f"{'Corner':<7} {'Mode':<6} {'Setup WNS':>10} {'Setup TNS':>12} {'Hold WNS':>10} {'Hold TNS':>12} {'Cells':>8} {'Unannotated':>12} {'Open outputs':>13}"
    lines += [header, "-" * len(header)]
    for corner, mode, figures in rows:
        if figures is None:
            lines.append(f"{corner:<7} {mode:<6} {'no figures':>10}")
            continue
        lines.append(f"{corner:<7} {mode:<6} {float(figures['setup_wns']):>10.1f} {float(figures['setup_tns']):>12.1f} "
                     f"{float(figures['hold_wns']):>10.1f} {float(figures['hold_tns']):>12.1f} "
                     f"{figures['cells']:>8} {figures['unannotated_drivers']:>12} {figures.get('open_output_drivers', '-'):>13}")
    lines.append("")
    if args.inputs:
        lines += ["Inputs:"] + [f"  {name}" for name in dict.fromkeys(args.inputs.split())] + [""]
    verdicts = [f"FAIL flat timing {miss}" for miss in misses] or ["PASS flat timing: no negative slack in any mode or corner"]
    lines += verdicts

    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
