"""Standard-cell power with the clocks running and no traffic, over that at full load, on
the final layout at the slow corner. Exits 1 over the limit or when a run fails."""

import argparse
import json
import os
import re
import subprocess
import sys

# The specification's limit on idle over full-load standard-cell power
LIMIT = 0.15


def window(log):
    """Start and end of a run's measured window in ps, from the bench's FIGURE lines."""
    if not log:
        return "", ""
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", open(log).read(), re.M))
    for key, start in figures.items():
        end = figures.get(key[:-len("_start_ns")] + "_end_ns") if key.endswith("_start_ns") else None
        if end is not None:
            return str(round(float(start) * 1000)), str(round(float(end) * 1000))
    sys.exit(f"{log} gives no measured window (FIGURE NAME_start_ns and NAME_end_ns)")


def cell_power(args, name, activity, log):
    if not os.path.exists(activity):
        print(f"no activity file {activity}")
        return None
    begin, end = window(log)
    out = os.path.join(args.out, name)
    env = (f"DB={args.db} SPEF={args.spef} ACTIVITY={activity} SCOPE={args.scope} "
           f"BEGIN_PS={begin} END_PS={end} OUT={out}")
    command = f"{env} {args.run} scripts/power_ratio.tcl > {out}.log 2>&1"
    if subprocess.call(command, shell=True) != 0 or not os.path.exists(out + ".json"):
        print("\n".join(open(out + ".log").read().splitlines()[-10:]))
        return None
    groups = json.load(open(out + ".json"))
    annotated = re.findall(r"Annotated (\d+) pin activities", open(out + ".log").read())
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return cells, groups, annotated[0] if annotated else "?", begin, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script on the layout")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the activity files")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle-log", help="simulation log with the idle window")
    parser.add_argument("--workload-log", help="simulation log with the workload window")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    idle = cell_power(args, "idle", args.idle, args.idle_log)
    workload = cell_power(args, "workload", args.workload, args.workload_log)
    lines = []
    failed = idle is None or workload is None
    if not failed:
        lines.append("run       window (ns)          pins   sequential  combinational  clock     cells (mW)")
        for name, (cells, groups, annotated, begin, end) in (("idle", idle), ("workload", workload)):
            span = f"{int(begin) / 1000:.0f}-{int(end) / 1000:.0f}" if begin else "whole run"
            lines.append(f"{name:9} {span:20} {annotated:7} {groups['Sequential']['total'] * 1e3:9.3f}"
                         f"  {groups['Combinational']['total'] * 1e3:13.3f}  {groups['Clock']['total'] * 1e3:8.3f}"
                         f"  {cells * 1e3:9.3f}")
        for name, log in (("idle", args.idle_log), ("workload", args.workload_log)):
            verdicts = re.findall(r"^BENCH (PASS|FAIL)$", open(log).read(), re.M) if log else []
            lines.append(f"bench verdict of the {name} run: {verdicts[-1] if verdicts else 'not given'}")
        ratio = idle[0] / workload[0]
        lines.append(f"idle over full load: {100 * ratio:.1f}% (limit {100 * args.limit:.0f}%)")
        failed = ratio > args.limit
    lines.append("POWER RATIO " + ("FAIL" if failed else "PASS"))
    print("\n".join(lines))
    with open(os.path.join(args.out, "power_ratio.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
