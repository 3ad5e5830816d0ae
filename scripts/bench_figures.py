#!/usr/bin/env python3
"""Judge figures of bench runs against the bounds that each run prints beside them."""

import argparse
import os
import sys

from bench_log import read_log



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figure", action="append", required=True,
                        help="a figure that the run prints with its bound; may be given more than once")
    parser.add_argument("--expect", choices=("pass", "below"), required=True,
                        help="pass: every run ends BENCH PASS with each figure at or above its bound; "
                             "below: every run ends BENCH FAIL with each figure below its bound")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    print(f"{'run':<28} {'figure':<36} {'value':>7} {'bound':>7}  verdict")
    wrong = []
    for path in args.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            print(f"{name:<28} no log")
            wrong.append(f"{name}: no log at {path}")
            continue
        figures, bounds, verdict, errors = read_log(path)
        for figure in args.figure:
            value = f"{figures[figure]:.3f}" if figure in figures else "-"
            bound = f"{bounds[figure]:.3f}" if figure in bounds else "-"
            print(f"{name:<28} {figure:<36} {value:>7} {bound:>7}  {verdict or 'no verdict'}")
        missing = [f for f in args.figure if f not in figures or f not in bounds]
        if missing:
            wrong.append(f"{name}: no figure or no bound for {', '.join(missing)}")
            continue
        if verdict is None:
            wrong.append(f"{name}: no BENCH verdict")
            continue
        below = [f for f in args.figure if figures[f] < bounds[f]]
        if args.expect == "pass":
            if verdict != "BENCH PASS":
                wrong.append(f"{name}: {verdict}" + (f" ({errors[0]})" if errors else ""))
            for figure in below:
                wrong.append(f"{name}: {figure} {figures[figure]:.3f} below {bounds[figure]:.3f}")
        else:
            if verdict != "BENCH FAIL":
                wrong.append(f"{name}: {verdict}, where the run must fail on {', '.join(args.figure)}")
            for figure in args.figure:
                if figure not in below:
                    wrong.append(f"{name}: {figure} {figures[figure]:.3f} at or above {bounds[figure]:.3f}, "
                                 f"where it must be below")

    for line in wrong:
        print(line)
    if wrong:
        print(f"BENCH FIGURES FAIL: {len(wrong)} of the checks above")
        return 1
    if args.expect == "pass":
        print(f"BENCH FIGURES PASS: {len(args.logs)} runs at or above every bound")
    else:
        print(f"BENCH FIGURES PASS: {len(args.logs)} runs fail below every bound, as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
