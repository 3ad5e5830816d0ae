#!/usr/bin/env python3
"""Judge the workload run's read figures against the bounds that the run prints, one log per FIFO depth."""

import argparse
import os
import sys

from bench_log import read_log

FIGURES = ("read_beats_per_host_cycle", "mixed_write_beats_per_host_cycle", "mixed_read_beats_per_host_cycle")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", choices=("pass", "read-below"), required=True,
                        help="pass: every run ends BENCH PASS with each figure at or above its bound; "
                             "read-below: every run ends BENCH FAIL with the read figure below its bound")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    print(f"{'run':<14} {'reads':>6} {'bound':>6} {'mixed W':>8} {'mixed R':>8} {'bound':>6}  verdict")
    wrong = []
    for path in args.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            print(f"{name:<14} no log")
            wrong.append(f"{name}: no log at {path}")
            continue
        figures, bounds, verdict, errors = read_log(path)
        missing = [f for f in FIGURES if f not in figures or f not in bounds]
        cells = []
        for figure in FIGURES:
            cells.append(f"{figures[figure]:.3f}" if figure in figures else "-")
            if figure != "mixed_write_beats_per_host_cycle":
                cells.append(f"{bounds[figure]:.3f}" if figure in bounds else "-")
        print(f"{name:<14} {cells[0]:>6} {cells[1]:>6} {cells[2]:>8} {cells[3]:>8} {cells[4]:>6}  "
              f"{verdict or 'no verdict'}")
        if missing:
            wrong.append(f"{name}: no figure or no bound for {', '.join(missing)}")
            continue
        if verdict is None:
            wrong.append(f"{name}: no BENCH verdict")
            continue
        below = [f for f in FIGURES if figures[f] < bounds[f]]
        if args.expect == "pass":
            if verdict != "BENCH PASS":
                wrong.append(f"{name}: {verdict}" + (f" ({errors[0]})" if errors else ""))
            for figure in below:
                wrong.append(f"{name}: {figure} {figures[figure]:.3f} below {bounds[figure]:.3f}")
        else:
            if verdict != "BENCH FAIL" or "read_beats_per_host_cycle" not in below:
                wrong.append(f"{name}: {verdict} with reads at {figures['read_beats_per_host_cycle']:.3f} "
                             f"against {bounds['read_beats_per_host_cycle']:.3f}, where the read figure must fail")

    for line in wrong:
        print(line)
    if wrong:
        print(f"READOUT DEPTHS FAIL: {len(wrong)} of the checks above")
        return 1
    if args.expect == "pass":
        print(f"READOUT DEPTHS PASS: {len(args.logs)} runs at or above every bound")
    else:
        print(f"READOUT DEPTHS PASS: {len(args.logs)} runs fail on the read figure, as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
