"""Writes a grade's design description: the release's, with the fabric period of the grade's
settings file (set fab_period_ns N), since the sign-off command runs the bench at the period
that the description states, and the grade's placement constraints. Exits 1 when the settings file has no such line or the release's
description has no fab_clk."""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="the release's design description")
    parser.add_argument("--settings", required=True, help="the grade's settings file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = re.findall(r"^\s*set\s+fab_period_ns\s+(\d+(?:\.\d+)?)\s*$", open(args.settings).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"{args.settings}: {len(periods)} lines set fab_period_ns, where one must")
    period = float(periods[0])

    design = json.load(open(args.release))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "fab_clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.release}: {len(clocks)} entries for fab_clk, where one must be")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # The placement constraints are the grade's, beside its settings file
    flow_sdc = os.path.join(os.path.dirname(args.settings), "flow.sdc")
    if not os.path.exists(flow_sdc):
        sys.exit(f"{flow_sdc}: no placement constraints beside the grade's settings")
    design["flow"]["sdc"] = [flow_sdc]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{args.out}: fab_clk at {period} ns")


if __name__ == "__main__":
    main()
