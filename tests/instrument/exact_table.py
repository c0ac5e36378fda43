#!/usr/bin/env python3
"""Table of the status reads that got the exact access-edge check, from the logs of
instrumented bench copies (see exact_checks.sed)."""

import argparse
import re
import sys

COUNT_LINE = re.compile(r"^STATUS READS (\d+): (\d+) exact, (\d+) bound only, (\d+) calibration, (\d+) phases$")
STARTS = re.compile(r"^counters: the request starts at (.*?); a read leaves out")
ERROR = re.compile(r"BENCH FAIL|%Error|^Error|Assertion failed")

# At this period both benches calibrate on one access edge, so a copy that counts no
# exact check there has lost its instrumentation.
REFERENCE_PS = 1111


def judge(lines):
    """PASS where the last line, leaving out the count line, is BENCH PASS and no line fails."""
    kept = [l for l in lines if l.strip() and not l.startswith("- ") and not COUNT_LINE.match(l)]
    if kept and kept[-1] == "BENCH PASS" and not any(ERROR.search(l) for l in lines):
        return "PASS", ""
    failures = [l for l in lines if l.startswith("BENCH FAIL at")]
    if failures:
        return "FAIL", failures[0]
    return "FAIL", kept[-1] if kept else "empty log"


def candidates(lines):
    """The candidates that the calibration took as the access edge, 0 being reg_req itself."""
    for line in lines:
        found = STARTS.match(line)
        if found:
            return ", ".join("0" if part == "reg_req" else part.split()[2]
                             for part in found.group(1).split(" or "))
    return "none"


def read_run(bench, period, seed, log, problems):
    name = f"{period} ps, seed {seed}, bench {bench}"
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        problems.append(f"{name}: no log ({error.strerror})")
        return None
    counts = [COUNT_LINE.match(l) for l in lines if l.startswith("STATUS READS")]
    if len(counts) != 1 or counts[0] is None:
        problems.append(f"{name}: {len(counts)} count lines, or one that does not parse, in {log}")
        return None
    total, exact, bound, calibration, phases = (int(g) for g in counts[0].groups())
    verdict, message = judge(lines)
    counted = exact + bound + calibration
    if counted > total or (verdict == "PASS" and counted != total):
        problems.append(f"{name}: {exact} exact, {bound} bound only and {calibration} calibration "
                        f"reads against {total} status reads")
    if period == REFERENCE_PS and exact == 0:
        problems.append(f"{name}: counted no exact check at {REFERENCE_PS} ps")
    return dict(bench=bench, period=period, seed=seed, total=total, exact=exact, bound=bound,
                calibration=calibration, phases=phases, edge=candidates(lines), verdict=verdict, message=message)


def table(rows):
    heads = ["period (ps)", "seed", "bench", "status reads", "exact", "bound only",
             "calibration", "phases", "candidates", "verdict"]
    cells = [[f"{r['period']:,}", str(r["seed"]), r["bench"], str(r["total"]), str(r["exact"]),
              str(r["bound"]), str(r["calibration"]), str(r["phases"]), r["edge"], r["verdict"]] for r in rows]
    widths = [max(len(h), *(len(c[i]) for c in cells)) for i, h in enumerate(heads)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda values: "  ".join(v.ljust(w) for v, w in zip(values, widths)).rstrip()
    out = [rule, line(heads), rule] + [line(c) for c in cells] + [rule]
    failed = [r for r in rows if r["verdict"] == "FAIL"]
    if failed:
        out.append("")
        for r in failed:
            out.append(f"{r['period']:,} ps, seed {r['seed']}, bench {r['bench']}: {r['message']}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", help="one run a line: bench, period in ps, seed, log")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    problems = []
    rows = []
    with open(args.runs) as runs:
        for line in runs:
            if not line.strip():
                continue
            bench, period, seed, log = line.split()
            row = read_run(bench, int(period), int(seed), log, problems)
            if row:
                rows.append(row)
    if not rows and not problems:
        problems.append(f"no runs in {args.runs}")

    text = table(rows) if rows else ""
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    for problem in problems:
        print(f"EXACT CHECKS FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
