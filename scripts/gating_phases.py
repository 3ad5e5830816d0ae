#!/usr/bin/env python3
"""Judge the root-gate testbench's reset-phase runs (make gating-phases).

FOLDER holds old_watch_12.0.log (the watch before the reset fix), bench_<period>.log for each PERIOD (the bench as
it stands) and host_wake_held_12.0.log (the host wake held at 1). The first and the last must end in BENCH FAIL with
a gated branch judged as running without activity (the host's for the last); the others must end in BENCH PASS.
A missing log or a log without a verdict fails.
"""

import os
import re
import sys

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")
PHASE = re.compile(r"^[0-9.]+ ns: (host reset|fabric reset|both resets) at phase ([0-9]+) of [0-9]+ of (host_clk|fab_clk)")
RUNNING = "gated branch still running"


def read_log(path):
    verdict = None
    errors = []
    summary = []
    phase = None
    phases = {}
    early = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = PHASE.match(line)
            if VERDICT.match(line):
                verdict = line
            elif found:
                phase = "%s against %s" % (found.group(1), found.group(3))
                phases.setdefault(phase, set())
                current = int(found.group(2))
            elif line.startswith("ERROR"):
                errors.append(line)
                if phase is None:
                    early += 1
                else:
                    phases[phase].add(current)
            elif " gated branch closed " in line or line.startswith("run reset_phases"):
                summary.append(line)
    summary.append("errors before the first phase: %d" % early)
    for name, failing in phases.items():
        summary.append("%s: errors after phases %s" % (name, " ".join(str(p) for p in sorted(failing)) or "none"))
    return verdict, errors, summary


def judge(folder, name, want_fail, text):
    path = os.path.join(folder, name + ".log")
    if not os.path.exists(path):
        return False, "%-22s no log" % name, []
    verdict, errors, summary = read_log(path)
    if verdict is None:
        return False, "%-22s no verdict" % name, summary
    matching = [line for line in errors if text in line]
    if want_fail:
        good = verdict == "BENCH FAIL" and bool(matching)
        detail = "%d errors; first: %s" % (len(errors), matching[0] if matching else (errors[0] if errors else "none"))
    else:
        good = verdict == "BENCH PASS" and not errors
        detail = "%d errors" % len(errors)
    expected = "must fail" if want_fail else "must pass"
    status = "as expected" if good else "NOT AS EXPECTED"
    return good, "%-22s %-10s %-9s %-15s %s" % (name, verdict, expected, status, detail), summary


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: gating_phases.py FOLDER PERIOD...")
    folder = sys.argv[1]
    cases = [("old_watch_12.0", True, RUNNING)]
    cases += [("bench_%s" % period, False, "") for period in sys.argv[2:]]
    cases += [("host_wake_held_12.0", True, "host " + RUNNING)]
    failed = 0
    for name, want_fail, text in cases:
        good, line, summary = judge(folder, name, want_fail, text)
        print(line)
        for row in summary:
            print("    " + row)
        failed += 0 if good else 1
    if failed:
        print("GATING PHASES FAIL: %d of %d runs not as expected" % (failed, len(cases)))
        return 1
    print("GATING PHASES PASS: %d runs as expected" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
