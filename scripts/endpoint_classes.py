"""Counts the failing setup endpoints that scripts/failing_endpoints.tcl lists, by class: the
link and AXI ports, other ports, the SRAMs, the clock gates' enables, the crossings between
domains, and the rest by start and end unit. Exits 1 on a line it can't read, or on a file
without its closing line."""

import argparse
import collections
import re
import sys

SRAM = re.compile(r"u_(replay|rx)_ram/u_macro")


def clock_domain(clock):
    if clock.startswith("scan_clk"):
        return "scan"
    if clock.startswith("fab_clk"):
        return "fab"
    if clock.startswith("host_clk"):
        return "host"
    return "-"


def unit(point):
    """The first two units (u_*) of the instance path of a pin, or top."""
    units = [part for part in point.split("/")[:-2] if part.startswith("u_")][:2]
    return "/".join(units) or "top"


def classify(start, end, start_clock, end_clock):
    ports = [point for point in (start, end) if "/" not in point]
    for point in ports:
        if point.startswith("link_"):
            return "link ports"
    for point in ports:
        if point.startswith("axi_"):
            return "AXI ports"
    if ports:
        return "other ports"
    if SRAM.search(start) or SRAM.search(end):
        return "SRAM"
    if end.endswith("/GATE"):
        return "gate enables"
    if clock_domain(start_clock) != clock_domain(end_clock):
        return "crossings"
    return "internal"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        classes = collections.OrderedDict((name, [0, 0.0]) for name in
                                          ("link ports", "AXI ports", "other ports", "SRAM", "gate enables",
                                           "crossings", "internal"))
        units = collections.defaultdict(lambda: [0, 0.0])
        closing = None
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "end":
                closing = line.strip()
                continue
            if len(fields) != 6:
                print(f"FAIL {path}:{number}: can't read: {line.strip()}")
                failed = True
                continue
            mode, slack, start, end, start_clock, end_clock = fields
            slack = float(slack)
            name = classify(start, end, start_clock, end_clock)
            entry = classes[name]
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            if name == "internal":
                pair = units[(unit(start), unit(end))]
                pair[0] += 1
                pair[1] = min(pair[1], slack)
        if closing is None:
            print(f"FAIL {path}: no closing line; the run was cut short")
            failed = True
            continue
        print(f"{path}: {closing.split(' ', 2)[2]}")
        for name, (count, worst) in classes.items():
            print(f"  {name:14s} {count:6d}  worst {worst:7.3f}" if count else f"  {name:14s} {count:6d}")
        for (start, end), (count, worst) in sorted(units.items(), key=lambda item: item[1][1]):
            print(f"    {start} -> {end}: {count}, worst {worst:.3f}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
