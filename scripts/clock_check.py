"""Insertion delay and skew of each clock domain in each mode, and clock slews where the
constraints limit them, on the final layout. Exits 1 when a figure is over its limit or a
run fails."""

import argparse
import os
import re
import subprocess
import sys
import tomllib

# The specification's limits at the slow corner
LIMITS = {"insertion_ns": 3.5, "skew_ns": 0.6}

# Clock port that feeds each controller in each mode
SOURCES = {
    "func": {"fab": "fab_clk", "host": "host_clk"},
    "capture": {"fab": "fab_clk", "host": "host_clk"},
    "shift": {"fab": "scan_clk", "host": "scan_clk"},
}


def sdc_files(path, seen=None):
    seen = seen if seen is not None else []
    if path in seen or not os.path.exists(path):
        return seen
    seen.append(path)
    for line in open(path):
        match = re.match(r"\s*source\s+(\S+)", line)
        if match:
            sdc_files(match.group(1), seen)
    return seen


def clock_slew_limit(mode, sdc_dir):
    """The tightest set_max_transition -clock_path of the mode's constraints, or None."""
    limits = []
    for path in sdc_files(f"{sdc_dir}/{mode}.sdc"):
        for line in open(path):
            line = line.split("#")[0]
            if "set_max_transition" in line and "-clock_path" in line:
                numbers = re.findall(r"\s(\d+(?:\.\d+)?)\s", f" {line} ")
                if numbers:
                    limits.append(float(numbers[0]))
    return min(limits) if limits else None


def run_session(args, mode, corner, out):
    sources = SOURCES[mode]
    env = (f"MODE={mode} CORNER={corner} DB={args.db} SPEF_DIR={args.spef_dir} OUT={out} "
           f"FAB_SOURCE={sources['fab']} HOST_SOURCE={sources['host']}")
    log = out + ".log"
    command = f"{env} {args.run} scripts/clock_check.tcl > {log} 2>&1"
    if subprocess.call(command, shell=True) != 0 or not os.path.exists(out):
        tail = open(log).read().splitlines()[-10:] if os.path.exists(log) else []
        print("\n".join(tail))
        return None
    return [line.split() for line in open(out) if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="command that runs a Tcl script on the layout")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--limits", help="TOML file with insertion_ns and skew_ns")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of the mode constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    limits = dict(LIMITS)
    if args.limits:
        with open(args.limits, "rb") as handle:
            limits.update(tomllib.load(handle))
    os.makedirs(args.out, exist_ok=True)

    failures = []
    rows = []
    for mode in args.modes:
        slew_limit = clock_slew_limit(mode, args.sdc_dir)
        corners = ["slow", "fast"] if slew_limit is not None else ["slow"]
        for corner in corners:
            lines = run_session(args, mode, corner, os.path.join(args.out, f"{mode}_{corner}.txt"))
            if lines is None:
                failures.append(f"{mode} {corner}: the timing session failed")
                continue
            for line in lines:
                if line[0] == "other":
                    failures.append(f"{mode}: {line[2]} ({line[3]}) loads the {line[1]} tree and is no sink")
            if slew_limit is not None:
                for _, pin, slew in (line for line in lines if line[0] == "slew"):
                    if float(slew) > slew_limit:
                        failures.append(f"{mode} {corner}: slew {float(slew):.3f} ns at {pin}, limit {slew_limit}")
            if corner != "slow":
                continue

            worst_slew = max((float(line[2]), line[1]) for line in lines if line[0] == "slew")
            for domain in ("fab", "host"):
                sinks = [line for line in lines if line[0] == "sink" and line[1] == domain]
                if not sinks:
                    failures.append(f"{mode} {domain}: no sinks found")
                    continue
                unreached = [line[3] for line in sinks if not re.match(r"^-?\d", line[4])]
                if unreached:
                    failures.append(f"{mode} {domain}: {len(unreached)} sinks get no clock, e.g. {unreached[0]}")
                    continue
                arrivals = sorted((float(line[4]), line[3]) for line in sinks)
                early, late = arrivals[0], arrivals[-1]
                macros = [float(line[4]) for line in sinks if re.search(r"/clk[01]$", line[3])]
                skew = late[0] - early[0]
                rows.append((mode, domain, SOURCES[mode][domain], len(sinks), early[0], late[0], skew,
                             f"{min(macros):.3f}-{max(macros):.3f}" if macros else "-", late[1], early[1]))
                if late[0] > limits["insertion_ns"]:
                    failures.append(f"{mode} {domain}: insertion {late[0]:.3f} ns at {late[1]}, "
                                    f"limit {limits['insertion_ns']}")
                if skew > limits["skew_ns"]:
                    failures.append(f"{mode} {domain}: skew {skew:.3f} ns ({early[1]} to {late[1]}), "
                                    f"limit {limits['skew_ns']}")
            print(f"{mode}: largest clock slew {worst_slew[0]:.3f} ns at {worst_slew[1]} (slow)"
                  + ("" if slew_limit is not None else ", not judged: the constraints set no clock-path limit"))

    report = ["mode     domain source    sinks earliest latest  skew   SRAM clock pins  latest sink",
              "-------- ------ --------- ----- -------- ------- ------ ---------------- -----------"]
    for mode, domain, source, count, early, late, skew, macros, late_pin, _ in rows:
        report.append(f"{mode:8} {domain:6} {source:9} {count:5} {early:8.3f} {late:7.3f} {skew:6.3f} "
                      f"{macros:16} {late_pin}")
    report.append(f"limits: insertion {limits['insertion_ns']} ns, skew {limits['skew_ns']} ns (slow corner)")
    report += [f"FAIL {failure}" for failure in failures]
    report.append("CLOCK CHECK " + ("FAIL" if failures else "PASS"))
    print("\n".join(report))
    with open(os.path.join(args.out, "clock_check.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
