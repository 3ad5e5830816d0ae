"""Bad input for the drop-in check: a copy of a LEF with the middle one of its met5 VDD
straps moved across its own direction by a tenth of the strap pitch. Exits 1 when the LEF
has no such strap to move."""

import argparse
import decimal
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def text(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", default="VDD")
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")

    # rectangles of the pin on the layer, by line
    rects = {}
    in_pin = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            in_pin = True
        elif in_pin and words[:2] == ["END", args.pin]:
            in_pin = False
        elif in_pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_pin and layer == args.layer:
            match = RECT.match(line)
            if match:
                rects[index] = [decimal.Decimal(value) for value in match.group(2, 3, 4, 5)]
    if not rects:
        sys.exit(f"{args.lef}: no {args.layer} shape of {args.pin} to move")

    # A strap is the longest kind of shape; it and the short pieces at its ends share
    # one interval across the strap's direction.
    longest = max(rects.values(), key=lambda box: max(box[2] - box[0], box[3] - box[1]))
    across = 1 if longest[2] - longest[0] > longest[3] - longest[1] else 0
    along = 1 - across
    length = longest[along + 2] - longest[along]
    straps = sorted({(box[across], box[across + 2]) for box in rects.values()
                     if box[along + 2] - box[along] >= length / 2})
    if len(straps) < 2:
        sys.exit(f"{args.lef}: fewer than two {args.layer} straps of {args.pin}, so no pitch to move by")
    chosen = straps[len(straps) // 2]
    pitch = min(second[0] - first[0] for first, second in zip(straps, straps[1:]))
    shift = (pitch / 10).quantize(decimal.Decimal("0.001"))

    moved = 0
    for index, box in rects.items():
        if (box[across], box[across + 2]) != chosen:
            continue
        box[across] += shift
        box[across + 2] += shift
        match = RECT.match(lines[index])
        lines[index] = f"{match.group(1)}{' '.join(text(value) for value in box)}{match.group(6)}"
        moved += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    axis = "y" if across == 1 else "x"
    print(f"{args.out}: {moved} {args.layer} shapes of {args.pin} at {axis} {text(chosen[0])} to {text(chosen[1])} "
          f"moved by {text(shift)} um (strap pitch {text(pitch)} um)")


if __name__ == "__main__":
    main()
