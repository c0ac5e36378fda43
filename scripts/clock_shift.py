#!/usr/bin/env python3
"""Clock arrival of the release 1.0 sinks before and after the ECO."""
import argparse
import sys


def fail(message):
    print(f"clock shift: FAIL: {message}")
    sys.exit(1)


def read_sinks(path):
    sinks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 6:
                fail(f"{path}:{number}: unread line '{line.strip()}'")
            name, clock, group, corner = words[:4]
            try:
                middle, late = float(words[4]), float(words[5])
            except ValueError:
                fail(f"{path}:{number}: unread line '{line.strip()}'")
            sinks[(name, corner)] = (clock, group, middle, late)
    if not sinks:
        fail(f"{path}: no sinks")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sink arrivals of the start database")
    parser.add_argument("--after", required=True, help="sink arrivals of the ECO database")
    parser.add_argument("--limit", type=float, required=True, help="largest shift of a start sink, ps")
    args = parser.parse_args()

    before = read_sinks(args.before)
    after = read_sinks(args.after)
    missing = [key for key in before if key not in after]
    if missing:
        fail(f"{len(missing)} sinks of the start database have no arrival after the ECO, "
             f"{missing[0][0]} at {missing[0][1]} first")

    groups = {}
    for key, (clock, group, middle, late) in before.items():
        kind = "macro" if group == "macro" else "flop"
        shift = after[key][2] - middle
        groups.setdefault((clock, kind, key[1]), []).append((shift, key[0]))

    worst = 0.0
    print("clock shift: clock kind corner sinks mean_ps largest_ps sink")
    for (clock, kind, corner), shifts in sorted(groups.items()):
        largest, name = max(shifts, key=lambda item: abs(item[0]))
        mean = sum(shift for shift, _ in shifts) / len(shifts)
        moved = sum(1 for shift, _ in shifts if abs(shift) >= 0.5)
        print(f"clock shift: {clock} {kind} {corner} {len(shifts)} {mean:+.2f} {largest:+.2f} {name} "
              f"({moved} moved by 0.5 ps or more)")
        worst = max(worst, abs(largest))

    added = sorted({key[0] for key in after if key not in before})
    for corner in sorted({key[1] for key in after}):
        times = [after[(name, corner)][2] for name in added if (name, corner) in after]
        if times:
            print(f"clock shift: {len(times)} new sinks at {corner}: {min(times):.1f} to {max(times):.1f} ps")

    if worst > args.limit:
        fail(f"a start sink moved by {worst:.2f} ps, over {args.limit} ps")
    print(f"clock shift: pass (largest shift of a start sink {worst:.2f} ps, limit {args.limit} ps)")


if __name__ == "__main__":
    main()
