#!/usr/bin/env python3
"""Judge the single-beat write stream of a workload log at a slow host_clk."""

import argparse
import re
import sys

from bench_log import read_log

RATE = "single_write_per_host_cycle"
IDLE = "single_write_b_idle_waiting"
# The one failure that the current release is listed with: the W slice's credit loop
LISTED = re.compile(r"^ERROR at .*: single-beat writes at [0-9.]+ per host cycle, below [0-9.]+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=("current", "old"), required=True,
                        help="current: no idle B cycle while an answer waits, and no failure but the listed one; "
                             "old: idle B cycles while answers wait, and the rate below its bound")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        figures, bounds, verdict, errors = read_log(args.log)
    except OSError as error:
        print(f"WRITE STREAM FAIL: {error}")
        return 1
    wrong = []
    if verdict is None:
        wrong.append("no BENCH verdict")
    for name in (RATE, IDLE):
        if name not in figures:
            wrong.append(f"no FIGURE {name}")
    if RATE not in bounds:
        wrong.append(f"no bound for {RATE}")
    if wrong:
        for line in wrong:
            print(line)
        print("WRITE STREAM FAIL: the log can't be judged")
        return 1

    rate, bound, idle = figures[RATE], bounds[RATE], figures[IDLE]
    print(f"{RATE} {rate:.3f} (bound {bound:.3f}), {IDLE} {idle:.0f}, {verdict}")
    if args.expect == "current":
        if idle != 0:
            wrong.append(f"BVALID low in {idle:.0f} cycles while an answer waited")
        others = [line for line in errors if not LISTED.match(line)]
        wrong.extend(f"unlisted failure: {line}" for line in others)
        if rate < bound:
            print(f"listed: {RATE} {rate:.3f} below {bound:.3f}, the W slice's credit loop")
    else:
        if idle == 0:
            wrong.append("no idle B cycle while an answer waited, where the old release must show them")
        if rate >= bound:
            wrong.append(f"{RATE} {rate:.3f} at or above {bound:.3f}, where it must be below")
        if verdict != "BENCH FAIL":
            wrong.append(f"{verdict}, where the run must fail")
    for line in wrong:
        print(line)
    if wrong:
        print(f"WRITE STREAM FAIL: {len(wrong)} of the checks above")
        return 1
    print("WRITE STREAM PASS" + ("" if args.expect == "current" else ": the old release fails, as it must"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
