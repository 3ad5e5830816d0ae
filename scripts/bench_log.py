"""Figures, bounds, errors and the verdict of a top-level bench log."""

import re

FIGURE = re.compile(r"FIGURE (\w+) ([0-9]+(?:\.[0-9]+)?)")
BOUND = re.compile(r"(\w+) bound ([0-9]+\.[0-9]+)")
VERDICT = re.compile(r"BENCH (PASS|FAIL)")


def read_log(path):
    """Figures and bounds by name, the last verdict (None if absent) and the ERROR lines."""
    figures = {}
    bounds = {}
    verdict = None
    errors = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = FIGURE.fullmatch(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = BOUND.fullmatch(line)
            if match:
                bounds[match.group(1)] = float(match.group(2))
            if VERDICT.fullmatch(line):
                verdict = line
            if line.startswith("ERROR"):
                errors.append(line)
    return figures, bounds, verdict, errors
