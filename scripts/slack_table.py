#!/usr/bin/env python3
"""Setup slack of named registers in two releases, side by side, from scripts/window_slack.tcl."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+\.\d+$")


def read(path, modes, names):
    slack = {}
    worst = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return slack, worst, ["%s: %s" % (path, error.strerror)]
    for line in lines:
        words = line.split()
        if len(words) < 4 or not NUMBER.match(words[2]):
            problems.append("%s: line not read: %s" % (path, line))
            continue
        mode, name, value = words[0], words[1], float(words[2])
        if name == "worst":
            if len(words) != 5:
                problems.append("%s: line not read: %s" % (path, line))
                continue
            worst[mode] = (value, words[3], words[4])
        else:
            slack[(mode, name)] = (value, words[3])
    for mode in modes:
        for name in names:
            if (mode, name) not in slack:
                problems.append("%s: no slack of %s in %s" % (path, name, mode))
        if mode not in worst:
            problems.append("%s: no worst path in %s" % (path, mode))
    return slack, worst, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    arguments = parser.parse_args()
    names = [register.rsplit("/", 1)[-1] for register in arguments.registers]

    before, before_worst, problems = read(arguments.before, arguments.modes, names)
    after, after_worst, more = read(arguments.after, arguments.modes, names)
    problems += more
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        return 1

    print("Setup slack at ss (ns), %s and %s" % tuple(arguments.labels))
    print("%-9s %-10s %9s %9s %9s  %s" % ("mode", "register", arguments.labels[0], arguments.labels[1], "change",
                                          "start of the worst path (%s)" % arguments.labels[1]))
    for mode in arguments.modes:
        for name in names:
            old = before[(mode, name)][0]
            new, start = after[(mode, name)]
            print("%-9s %-10s %+9.3f %+9.3f %+9.3f  %s" % (mode, name, old, new, new - old, start))
    for mode in arguments.modes:
        for label, worst in zip(arguments.labels, (before_worst, after_worst)):
            value, start, end = worst[mode]
            print("worst path, %s, %s: %+.3f from %s to %s" % (mode, label, value, start, end))
    print("SLACK TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
