"""Writes a copy of release 1.3's final DEF with the tie cell of one spare module taken out,
leaving its tie nets without a driver."""

import re
import sys


def main():
    source, target, module = sys.argv[1:4]
    tie = f"spare_{module}_tie"
    text = open(source).read()

    text, cells = re.subn(rf"^ *- {tie} \S+ .*;\n", "", text, flags=re.M)
    if cells != 1:
        sys.exit(f"{source}: no tie cell {tie}")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text,
                  count=1, flags=re.M)
    text, pins = re.subn(rf"\( {tie} (HI|LO) \) ?", "", text)
    if pins != 2:
        sys.exit(f"{source}: {tie} drives {pins} nets, not 2")
    open(target, "w").write(text)
    print(f"{target}: {tie} taken out of module {module}")


if __name__ == "__main__":
    main()
