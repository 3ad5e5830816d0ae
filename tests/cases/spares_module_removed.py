"""Writes a copy of release 1.3's final DEF with one spare module taken out: its cells, their
pins on every net and its two tie nets."""

import re
import sys


def main():
    source, target, module = sys.argv[1:4]
    cell = re.compile(rf"spare_{module}_\w+")
    text = open(source).read()

    components = re.compile(rf"^ *- {cell.pattern} \S+ .*;\n", re.M)
    text, cells = components.subn("", text)
    if cells == 0:
        sys.exit(f"{source}: no cell of module {module}")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - cells} ;", text,
                  count=1, flags=re.M)

    tie_nets = re.compile(rf"^ *- spare_{module}_(hi|lo) .*?;\n", re.M | re.S)
    text, nets = tie_nets.subn("", text)
    if nets != 2:
        sys.exit(f"{source}: module {module} has {nets} tie nets, not 2")
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - nets} ;", text, count=1, flags=re.M)
    text = re.sub(rf"\( {cell.pattern} \S+ \) ?", "", text)
    open(target, "w").write(text)
    print(f"{target}: module {module} taken out, {cells} cells and {nets} nets")


if __name__ == "__main__":
    main()
