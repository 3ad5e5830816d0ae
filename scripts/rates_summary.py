#!/usr/bin/env python3
"""Table of the rate runs under a folder, judged against the list of runs that must fail."""

import argparse
import os
import re
import sys

VERDICT = re.compile(r"^BENCH (PASS|FAIL)$")


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 4)
            if len(fields) != 5:
                raise SystemExit("%s:%d: want release, fab_ns, host_ns, run and the failing text" % (path, number))
            release, fab, host, run, text = fields
            expected[(release, float(fab), float(host), run)] = text
    return expected


def read_log(path):
    verdict = None
    skipped = 0
    errors = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = VERDICT.match(line)
            if found:
                verdict = found.group(0)
            elif line.startswith("SKIPPED:"):
                skipped += 1
            elif line.startswith("ERROR"):
                errors.append(line)
    return verdict, skipped, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="OUT/RELEASE/f<fab>_h<host>/<run>.log")
    parser.add_argument("--expected", help="runs that must fail, and the text of their failing line")
    parser.add_argument("--all-expected", action="store_true", help="fail when a listed run was not run")
    arguments = parser.parse_args()

    expected = read_expected(arguments.expected) if arguments.expected else {}
    rows = []
    seen = set()
    for release in sorted(os.listdir(arguments.folder)):
        release_dir = os.path.join(arguments.folder, release)
        if not os.path.isdir(release_dir):
            continue
        for point in os.listdir(release_dir):
            found = re.match(r"^f([0-9.]+)_h([0-9.]+)$", point)
            if not found:
                continue
            fab, host = float(found.group(1)), float(found.group(2))
            for name in os.listdir(os.path.join(release_dir, point)):
                if not name.endswith(".log"):
                    continue
                run = name[:-4]
                key = (release, fab, host, run)
                seen.add(key)
                verdict, skipped, errors = read_log(os.path.join(release_dir, point, name))
                if key in expected:
                    text = expected[key]
                    if verdict == "BENCH FAIL" and any(text in line for line in errors):
                        judged = "fails as listed"
                    elif verdict == "BENCH PASS":
                        judged = "FAIL: listed to fail, passed"
                    else:
                        judged = "FAIL: listed to fail with '%s'" % text
                else:
                    judged = "pass" if verdict == "BENCH PASS" else "FAIL"
                rows.append((release, fab, host, run, verdict or "no verdict", skipped, judged, errors[:1]))

    if not rows:
        print("no runs under %s" % arguments.folder)
        return 1
    rows.sort(key=lambda row: row[:4])
    print("%-10s %-7s %-8s %-24s %-11s %-7s %s" % ("release", "fab_ns", "host_ns", "run", "verdict", "skipped", "judged"))
    for release, fab, host, run, verdict, skipped, judged, first_error in rows:
        print("%-10s %-7s %-8s %-24s %-11s %-7d %s" % (release, fab, host, run, verdict, skipped, judged))
        if judged.startswith("FAIL") or judged == "fails as listed":
            for line in first_error:
                print("    %s" % line[:200])
    missing = []
    if arguments.all_expected:
        missing = sorted(key for key in expected if key not in seen)
        for key in missing:
            print("FAIL: listed run %s %s %s %s was not run" % key)
    bad = [row for row in rows if row[6].startswith("FAIL")]
    listed = sum(1 for row in rows if row[6] == "fails as listed")
    print("%d runs: %d pass, %d fail as listed, %d fail" % (len(rows), len(rows) - listed - len(bad), listed, len(bad)))
    return 1 if bad or missing else 0


if __name__ == "__main__":
    sys.exit(main())
