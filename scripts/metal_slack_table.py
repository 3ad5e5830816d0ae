#!/usr/bin/env python3
"""Setup slack at ss and hold slack at ff of named registers in two releases, with net lengths, from scripts/metal_slack.tcl."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+\.\d+$")
CHECKS = ("setup", "hold")


def read(path, modes, names):
    slack = {}
    lengths = {}
    problems = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return slack, lengths, ["%s: %s" % (path, error.strerror)]
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "length" and (NUMBER.match(words[2]) or words[2] in ("absent", "unrouted")):
            lengths[words[1]] = words[2]
        elif len(words) == 5 and words[1] in CHECKS and NUMBER.match(words[3]):
            slack[(words[0], words[1], words[2])] = float(words[3])
        else:
            problems.append("%s: line not read: %s" % (path, line))
    for mode in modes:
        for check in CHECKS:
            for name in names:
                if (mode, check, name) not in slack:
                    problems.append("%s: no %s slack of %s in %s" % (path, check, name, mode))
    return slack, lengths, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--spares", help="spare cells of the change, from the ECO run")
    arguments = parser.parse_args()
    names = [register.rsplit("/", 1)[-1] for register in arguments.registers]

    before, before_lengths, problems = read(arguments.before, arguments.modes, arguments.registers)
    after, after_lengths, more = read(arguments.after, arguments.modes, arguments.registers)
    problems += more
    if not after_lengths:
        problems.append("%s: no net lengths" % arguments.after)
    spares = []
    if arguments.spares:
        try:
            spares = [line.split() for line in open(arguments.spares).read().splitlines() if line.strip()]
        except OSError as error:
            problems.append("%s: %s" % (arguments.spares, error.strerror))
        if not spares or any(len(words) < 4 for words in spares):
            problems.append("%s: no spare cells read" % arguments.spares)
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        return 1

    first, second = arguments.labels
    columns = ["%s %s" % (check, mode) for check in CHECKS for mode in arguments.modes]
    print("Slack (ns): setup at ss, hold at ff; release %s / release %s" % (first, second))
    print("%-18s" % "register" + "".join("%18s" % column for column in columns))
    for register, name in zip(arguments.registers, names):
        cells = []
        for check in CHECKS:
            for mode in arguments.modes:
                key = (mode, check, register)
                cells.append("%+8.3f /%+8.3f" % (before[key], after[key]))
        print("%-18s" % name + "".join("%18s" % cell for cell in cells))
    for check in CHECKS:
        for mode in arguments.modes:
            change = min(after[(mode, check, register)] - before[(mode, check, register)]
                         for register in arguments.registers)
            worst = min(after[(mode, check, register)] for register in arguments.registers)
            print("%s %s: worst %+.3f ns in release %s, largest loss %+.3f ns" % (check, mode, worst, second, change))

    if spares:
        print("")
        print("Spare cells used: %d" % len(spares))
        for words in spares:
            print("  %-16s %-28s at %8s %8s um" % tuple(words[:4]))

    print("")
    print("Routed length of the changed nets (um), release %s / release %s" % (first, second))
    for net in sorted(after_lengths):
        print("  %-28s %10s %10s" % (net, before_lengths.get(net, "-"), after_lengths[net]))
    print("SLACK TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
