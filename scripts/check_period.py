#!/usr/bin/env python3
"""The core clock's period agrees everywhere the project states it.

design.json is the one place that the scripts and the bench read. The
constraints are read by synthesis, the flow and sign-off alike, so they
set it once each in a Tcl variable, and the locked limits state it for
sign-off. This check fails unless all of them give the same period.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--limits", type=Path, default=Path("signoff/mansoura_ae.limits.toml"))
    parser.add_argument("sdc", nargs="+", type=Path, help="constraint files that set core_period (ps)")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    periods = {}
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            periods[f"{args.design} period_ns"] = clock["period_ns"] * 1000.0
            periods[f"{args.design} target_ns"] = clock["target_ns"] * 1000.0
    limits = tomllib.loads(args.limits.read_text())
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", []):
            periods[f"{args.limits} clk"] = clock["period_ns"] * 1000.0
    for sdc in args.sdc:
        found = re.findall(r"^set core_period (\S+)\s*$", sdc.read_text(), re.M)
        if len(found) != 1:
            print(f"check period: {sdc} sets core_period {len(found)} times, not once")
            return 1
        periods[f"{sdc} core_period"] = float(found[0])

    if len(periods) != 2 + 1 + len(args.sdc):
        print(f"check period: found {len(periods)} statements of the period: {sorted(periods)}")
        return 1
    for place, period in sorted(periods.items()):
        print(f"{place:52s} {period:8.1f} ps")
    values = {round(period, 3) for period in periods.values()}
    if len(values) != 1:
        print("check period: FAIL, the statements differ")
        return 1
    print(f"check period: PASS, {values.pop():.1f} ps in all {len(periods)} places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
