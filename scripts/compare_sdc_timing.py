#!/usr/bin/env python3
"""Worst slack of the standalone SDC against the project's constraints, run by run."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^timing: (\S+) setup (\S+) hold (\S+)$")
WARNING = re.compile(r"warning", re.IGNORECASE)


def read_log(path):
    figures = {}
    warnings = []
    judged = False
    complete = False
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("timing: reading "):
            judged = True
            continue
        if line == "timing: done":
            complete = True
            continue
        match = FIGURE.match(line)
        if match:
            group, setup, hold = match.groups()
            figures[(group, "setup")] = None if setup == "none" else float(setup)
            figures[(group, "hold")] = None if hold == "none" else float(hold)
        elif judged and WARNING.search(line):
            warnings.append(line.strip())
    return figures, warnings, judged and complete


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--project", type=Path, required=True, help="logs of the project's constraints")
    parser.add_argument("--standalone", type=Path, required=True, help="logs of the standalone SDC")
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER names of the logs")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    args = parser.parse_args()

    failures = []
    notes = []
    rows = []
    for run in args.runs:
        mode, corner = run.split("_")
        sides = {}
        for side, folder in (("project", args.project), ("standalone", args.standalone)):
            path = folder / f"{run}.log"
            if not path.is_file():
                failures.append(f"missing {path}")
                continue
            figures, warnings, complete = read_log(path)
            if not complete:
                failures.append(f"incomplete {path}: the session did not reach its end")
            for warning in warnings:
                if side == "standalone":
                    failures.append(f"warning {path}: {warning}")
                else:
                    notes.append(f"project {run}: {warning}")
            sides[side] = figures
        if len(sides) < 2:
            continue
        keys = sorted(set(sides["project"]) | set(sides["standalone"]),
                      key=lambda key: (key[0] != "all", key))
        for key in keys:
            project = sides["project"].get(key)
            standalone = sides["standalone"].get(key)
            if project is None and standalone is None:
                continue
            if project is None or standalone is None:
                difference = None
            else:
                difference = standalone - project
            bad = difference is None or abs(difference) > args.tolerance
            rows.append((mode, corner, key[0], key[1], project, standalone, difference, bad))
            if bad:
                failures.append(f"differs {run} {key[0]} {key[1]}: project {project}, standalone {standalone}")

    def cell(value):
        return "none" if value is None else f"{value:.2f}"

    print(f"{'mode':6} {'corner':6} {'paths':12} {'check':6} {'project':>9} {'standalone':>10} {'change':>7}")
    for mode, corner, group, check, project, standalone, difference, bad in rows:
        mark = "  <-" if bad else ""
        print(f"{mode:6} {corner:6} {group:12} {check:6} {cell(project):>9} {cell(standalone):>10} "
              f"{cell(difference):>7}{mark}")
    for note in notes:
        print(f"note {note}")
    for failure in failures:
        print(failure)
    if failures:
        print(f"sdc compare: FAIL, {len(failures)} findings over {len(args.runs)} runs")
        return 1
    print(f"sdc compare: PASS, {len(rows)} figures over {len(args.runs)} runs within {args.tolerance} ps, no warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
