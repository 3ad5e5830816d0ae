#!/usr/bin/env python3
"""Copy RTL files with every module they declare renamed, so that two releases elaborate side by side."""

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", required=True, help="put before every module name")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder of the copies")
    parser.add_argument("--cell", action="append", default=[],
                        help="a library cell whose instances also take the prefix")
    parser.add_argument("--keep", action="append", default=[],
                        help="a file to leave out of the copy, such as a shared package")
    parser.add_argument("--list", type=pathlib.Path, help="write the copies' paths here, in order")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    sources = [path for path in args.files if path.name not in args.keep]
    texts = {path: path.read_text() for path in sources}
    names = set(args.cell)
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if not names - set(args.cell):
        sys.exit("no module declared in " + " ".join(str(path) for path in sources))

    # Longest first, so that no name is taken for the start of a longer one
    pattern = re.compile(r"(?<![A-Za-z0-9_$])(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) +
                         r")(?![A-Za-z0-9_$])")

    args.out.mkdir(parents=True, exist_ok=True)
    written = []
    for path, text in texts.items():
        copy = args.out / path.name
        if copy in written:
            sys.exit(f"two files named {path.name}")
        copy.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text))
        written.append(copy)

    # Each renamed module must be declared exactly once in the copies
    renamed = "\n".join(copy.read_text() for copy in written)
    declared = DECLARATION.findall(renamed)
    for name in sorted(names - set(args.cell)):
        if declared.count(args.prefix + name) != 1:
            sys.exit(f"{args.prefix}{name} is declared {declared.count(args.prefix + name)} times in the copies")

    if args.list:
        args.list.write_text("".join(f"{copy}\n" for copy in written))
    print(f"{len(names - set(args.cell))} modules in {len(written)} files renamed with {args.prefix}"
          f"{', and cells ' + ' '.join(args.cell) if args.cell else ''}")


if __name__ == "__main__":
    main()
