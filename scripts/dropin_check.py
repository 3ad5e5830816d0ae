"""Compares a variant's abstract LEF with the release's that it must replace: the macro's
size, every signal pin (direction, use, shape class, joined pin and port shapes) and every supply pin
(every shape). Antenna figures and obstructions are not compared. Exits 0 when the two
match, 1 on a difference and 2 when a LEF can't be read or lacks a section."""

import argparse
import collections
import decimal
import sys


class LefError(Exception):
    pass


# Statements of a PIN that the check reads or may skip, and those of a MACRO
PIN_COMPARED = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN"}
PIN_SKIPPED_PREFIX = "ANTENNA"
PIN_SKIPPED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
MACRO_COMPARED = {"CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"}
MACRO_SKIPPED = {"PROPERTY", "EEQ", "SOURCE"}
SUPPLY_USES = {"POWER", "GROUND"}


class Tokens:
    """Statements of a LEF file, each as its words and the line it starts on."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.words.append((word, number))
        self.position = 0

    def fail(self, message, line=None):
        where = f"{self.path}:{line}" if line else self.path
        raise LefError(f"{where}: {message}")

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else (None, None)

    def take(self):
        word, line = self.peek()
        if word is None:
            self.fail("ends in the middle of a section")
        self.position += 1
        return word, line

    def statement(self):
        """Words up to the next semicolon, which is dropped."""
        words = []
        first_line = self.peek()[1]
        while True:
            word, line = self.take()
            if word == ";":
                return words, first_line
            words.append(word)


def number(tokens, word, line):
    try:
        return decimal.Decimal(word)
    except decimal.InvalidOperation:
        tokens.fail(f"'{word}' is not a number", line)


def plain(word):
    """A number written without trailing zeros, any other word as it is."""
    try:
        return format(decimal.Decimal(word).normalize(), "f")
    except decimal.InvalidOperation:
        return word


def shape(tokens, layer, words, line):
    """One port shape as a comparable tuple: layer, kind and normalized coordinates."""
    kind = words[0]
    rest = words[1:]
    mask = None
    if rest and rest[0] == "MASK":
        mask, rest = rest[1], rest[2:]
    if kind == "VIA":
        if len(rest) != 3:
            tokens.fail("VIA needs a point and a name", line)
        return ("via", mask, rest[2], number(tokens, rest[0], line), number(tokens, rest[1], line))
    if layer is None:
        tokens.fail(f"{kind} before any LAYER", line)
    if kind == "RECT":
        if len(rest) != 4:
            tokens.fail("RECT needs four coordinates", line)
        x1, y1, x2, y2 = (number(tokens, word, line) for word in rest)
        return (layer, mask, "RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        if len(rest) < 6 or len(rest) % 2:
            tokens.fail("POLYGON needs three or more points", line)
        return (layer, mask, "POLYGON") + tuple(number(tokens, word, line) for word in rest)
    tokens.fail(f"unknown port statement {kind}", line)


def read_port(tokens):
    shapes = []
    layer = None
    while True:
        word, line = tokens.peek()
        if word == "END":
            tokens.take()
            return shapes
        words, line = tokens.statement()
        if not words:
            tokens.fail("empty statement", line)
        if words[0] == "LAYER":
            if len(words) < 2:
                tokens.fail("LAYER without a name", line)
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            shapes.append(shape(tokens, layer, words, line))
        elif words[0] in ("CLASS", "WIDTH"):
            continue
        else:
            tokens.fail(f"unknown port statement {words[0]}", line)


def read_pin(tokens, name, line):
    pin = {"name": name, "line": line, "ports": [], "skipped": 0}
    while True:
        word, line = tokens.peek()
        if word == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens))
        elif word == "END":
            tokens.take()
            end, end_line = tokens.take()
            if end != name:
                tokens.fail(f"PIN {name} closed by END {end}", end_line)
            return pin
        else:
            words, line = tokens.statement()
            if not words:
                tokens.fail("empty statement", line)
            if words[0] in PIN_COMPARED:
                pin[words[0]] = " ".join(words[1:])
            elif words[0].startswith(PIN_SKIPPED_PREFIX) or words[0] in PIN_SKIPPED:
                pin["skipped"] += 1
            else:
                tokens.fail(f"unknown statement {words[0]} in PIN {name}", line)


def skip_obstructions(tokens):
    while True:
        word, line = tokens.peek()
        if word == "END":
            tokens.take()
            return
        tokens.statement()


def read_macro(tokens, name):
    macro = {"name": name, "pins": {}, "obstructions": 0}
    while True:
        word, line = tokens.take()
        if word == "PIN":
            pin_name, pin_line = tokens.take()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} given twice", pin_line)
            macro["pins"][pin_name] = read_pin(tokens, pin_name, pin_line)
        elif word == "OBS":
            skip_obstructions(tokens)
            macro["obstructions"] += 1
        elif word == "END":
            end, end_line = tokens.take()
            if end != name:
                tokens.fail(f"MACRO {name} closed by END {end}", end_line)
            return macro
        else:
            tokens.position -= 1
            words, line = tokens.statement()
            if words[0] in MACRO_COMPARED:
                macro[words[0]] = " ".join(plain(word) for word in words[1:])
            elif words[0] not in MACRO_SKIPPED:
                tokens.fail(f"unknown statement {words[0]} in MACRO {name}", line)


def read_lef(path):
    try:
        tokens = Tokens(path)
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    macros = []
    ended = False
    while tokens.peek()[0] is not None:
        word, line = tokens.take()
        if word == "MACRO":
            name, _ = tokens.take()
            macros.append(read_macro(tokens, name))
        elif word == "UNITS":
            while tokens.peek()[0] != "END":
                tokens.statement()
            tokens.take()
            if tokens.take()[0] != "UNITS":
                tokens.fail("UNITS not closed by END UNITS", line)
        elif word == "END":
            if tokens.take()[0] != "LIBRARY":
                tokens.fail("END outside any section", line)
            ended = True
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.position -= 1
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {word}", line)
    if not ended:
        tokens.fail("no END LIBRARY, so the file may be cut short")
    if len(macros) != 1:
        tokens.fail(f"{len(macros)} macros, where the check needs exactly one")
    macro = macros[0]
    if "SIZE" not in macro:
        tokens.fail(f"MACRO {macro['name']} has no SIZE")
    for pin in macro["pins"].values():
        for key in ("DIRECTION", "USE"):
            if key not in pin:
                tokens.fail(f"PIN {pin['name']} has no {key}", pin["line"])
        if not any(pin["ports"]):
            tokens.fail(f"PIN {pin['name']} has no port shape", pin["line"])
    supplies = {pin["USE"] for pin in macro["pins"].values()} & SUPPLY_USES
    if supplies != SUPPLY_USES:
        tokens.fail(f"no pin of use {', '.join(sorted(SUPPLY_USES - supplies))}")
    if not any(pin["USE"] not in SUPPLY_USES for pin in macro["pins"].values()):
        tokens.fail("no signal pin")
    return macro


def shape_text(item):
    layer, mask, *rest = item
    values = " ".join(plain(value) for value in rest[1:])
    masked = f" MASK {mask}" if mask else ""
    if layer == "via":
        return f"VIA {rest[0]} at {values}{masked}"
    return f"{layer} {rest[0]} {values}{masked}"


def compare_pin(old, new, names, differences):
    name = old["name"]
    for key in sorted(PIN_COMPARED):
        if old.get(key) != new.get(key):
            differences.append(f"{name}: {key} {old.get(key, 'not given')} in {names[0]}, "
                               f"{new.get(key, 'not given')} in {names[1]}")
    if len(old["ports"]) != len(new["ports"]):
        differences.append(f"{name}: {len(old['ports'])} ports in {names[0]}, {len(new['ports'])} in {names[1]}")
    old_shapes = collections.Counter(item for port in old["ports"] for item in port)
    new_shapes = collections.Counter(item for port in new["ports"] for item in port)
    for item in sorted((old_shapes - new_shapes).elements(), key=str):
        differences.append(f"{name}: shape {shape_text(item)} only in {names[0]}")
    for item in sorted((new_shapes - old_shapes).elements(), key=str):
        differences.append(f"{name}: shape {shape_text(item)} only in {names[1]}")
    return sum(old_shapes.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the release's LEF")
    parser.add_argument("candidate", help="the LEF that must drop in for it")
    parser.add_argument("--names", nargs=2, default=["reference", "candidate"], metavar=("REFERENCE", "CANDIDATE"))
    args = parser.parse_args()
    names = args.names

    try:
        old = read_lef(args.reference)
        new = read_lef(args.candidate)
    except LefError as error:
        print(f"cannot read: {error}")
        print("DROP-IN CHECK FAIL")
        sys.exit(2)

    differences = []
    if old["name"] != new["name"]:
        differences.append(f"macro {old['name']} in {names[0]}, {new['name']} in {names[1]}")
    for key in sorted(MACRO_COMPARED):
        if old.get(key) != new.get(key):
            differences.append(f"{key} {old.get(key, 'not given')} in {names[0]}, {new.get(key, 'not given')} in {names[1]}")

    counts = collections.Counter()
    layers = {"signal": collections.Counter(), "supply": collections.Counter()}
    for pin_name in sorted(set(old["pins"]) | set(new["pins"])):
        if pin_name not in new["pins"]:
            differences.append(f"{pin_name}: pin only in {names[0]}")
            continue
        if pin_name not in old["pins"]:
            differences.append(f"{pin_name}: pin only in {names[1]}")
            continue
        pin = old["pins"][pin_name]
        group = "supply" if pin["USE"] in SUPPLY_USES else "signal"
        counts[f"{group} pins"] += 1
        counts[f"{group} shapes"] += compare_pin(pin, new["pins"][pin_name], names, differences)
        for port in pin["ports"]:
            layers[group].update(item[0] for item in port)
        counts["antenna and other figures"] += pin["skipped"]

    supply_names = sorted(name for name, pin in old["pins"].items() if pin["USE"] in SUPPLY_USES)
    print(f"macro {old['name']}: SIZE {old['SIZE']} in {names[0]}, {new['SIZE']} in {names[1]}")
    for group in ("signal", "supply"):
        per_layer = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers[group].items()))
        print(f"{group} pins compared: {counts[f'{group} pins']}, with {counts[f'{group} shapes']} shapes "
              f"of {names[0]} ({per_layer})")
    print(f"supply pins: {' '.join(supply_names)}")
    print(f"pins: {len(old['pins'])} in {names[0]}, {len(new['pins'])} in {names[1]}")
    print(f"not compared: {counts['antenna and other figures']} antenna figures of {names[0]}, "
          f"obstructions ({old['obstructions']} and {new['obstructions']} sections)")
    for difference in differences:
        print(f"DIFFERENCE {difference}")
    print(f"{len(differences)} differences")
    print("DROP-IN CHECK " + ("FAIL" if differences else "PASS"))
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
