#!/usr/bin/env python3
"""Pin tables of a hardened level: write one from an abstract LEF, or check a
layout's DEF and its LEF views against one.

A table holds every signal pin of the level with its direction, layer, lower
left corner and size in microns. Power and ground pins are not in it. The check
compares names, directions (LEF only), layers and rectangles exactly, as
fractions of a micron, so that any difference of one database unit fails.

  pins.py table LEF --source TEXT --out TABLE
  pins.py check TABLE [--def DEF] [--lef LEF ...]   (at least one view)
"""

import argparse
import csv
import io
import re
import sys
from fractions import Fraction

FIELDS = ["pin", "direction", "layer", "x", "y", "width", "height"]
SUPPLY_USES = {"POWER", "GROUND"}


class PinError(Exception):
    pass


def micron(text, where):
    if not re.fullmatch(r"-?\d+(\.\d+)?", text):
        raise PinError(f"{where}: '{text}' is no number")
    return Fraction(text)


def show(value):
    """A length in microns as the table writes it, exact to 1e-6 um."""
    text = f"{float(value):.6f}".rstrip("0").rstrip(".")
    if Fraction(text) != value:
        raise PinError(f"{value} um has more than six decimals")
    return text


class Pin:
    def __init__(self, name, direction, layer, rect):
        self.name = name
        self.direction = direction
        self.layer = layer
        self.rect = rect  # (xlo, ylo, xhi, yhi) as Fractions of a micron

    def describe(self, with_direction):
        rect = " ".join(show(value) for value in self.rect)
        head = f"{self.direction} " if with_direction else ""
        return f"{head}{self.layer} ({rect})"


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PinError(f"cannot read the {what} {path}: {error.strerror}")


# LEF

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


def read_lef(path):
    """Signal pins of the one macro in an abstract LEF. Every line outside a
    supply pin's ports and the obstructions must be understood."""
    lines = read_text(path, "LEF").split("\n")
    pins = {}
    macros = []
    state = "top"
    pin = None
    for number, raw in enumerate(lines, 1):
        where = f"{path}:{number}"
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if state == "top":
            if key in HEADER_STATEMENTS:
                continue
            if key == "UNITS":
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                macros.append(words[1])
                state = "macro"
            elif key == "END" and words[1:] == ["LIBRARY"]:
                state = "done"
            else:
                raise PinError(f"{where}: unexpected '{line}'")
        elif state == "units":
            if key == "END" and words[1:] == ["UNITS"]:
                state = "top"
            elif key != "DATABASE":
                raise PinError(f"{where}: unexpected '{line}' in UNITS")
        elif state == "macro":
            if key in MACRO_STATEMENTS:
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "layer": None}
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key == "END" and words[1:] == [macros[-1]]:
                state = "top"
            else:
                raise PinError(f"{where}: unexpected '{line}' in MACRO {macros[-1]}")
        elif state == "obs":
            if key == "END" and len(words) == 1:
                state = "macro"
        elif state in ("pin", "port"):
            if key == "END" and len(words) == 1 and state == "port":
                state = "pin"
            elif key == "END" and state == "pin":
                if words[1:] != [pin["name"]]:
                    raise PinError(f"{where}: '{line}' ends another pin than {pin['name']}")
                if pin["use"] not in SUPPLY_USES:
                    if len(pin["shapes"]) != 1:
                        raise PinError(f"{where}: pin {pin['name']} has {len(pin['shapes'])} shapes, "
                                       "a table pin has one")
                    if pin["name"] in pins:
                        raise PinError(f"{where}: pin {pin['name']} twice")
                    layer, rect = pin["shapes"][0]
                    pins[pin["name"]] = Pin(pin["name"], pin["direction"], layer, rect)
                state = "macro"
            elif state == "pin" and key == "DIRECTION" and len(words) == 3:
                pin["direction"] = words[1]
            elif state == "pin" and key == "USE" and len(words) == 3:
                pin["use"] = words[1]
            elif state == "pin" and key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                                            "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            elif state == "pin" and key == "PORT" and len(words) == 1:
                state = "port"
            elif state == "port" and key == "LAYER" and len(words) == 3:
                pin["layer"] = words[1]
            elif state == "port" and key == "RECT" and len(words) == 6 and words[5] == ";":
                if pin["use"] in SUPPLY_USES:
                    continue
                if pin["layer"] is None:
                    raise PinError(f"{where}: RECT before any LAYER in pin {pin['name']}")
                xlo, ylo, xhi, yhi = (micron(word, where) for word in words[1:5])
                pin["shapes"].append((pin["layer"], (min(xlo, xhi), min(ylo, yhi), max(xlo, xhi), max(ylo, yhi))))
            elif state == "port" and pin["use"] in SUPPLY_USES:
                continue
            else:
                raise PinError(f"{where}: unexpected '{line}' in pin {pin['name']}")
        else:
            raise PinError(f"{where}: '{line}' after END LIBRARY")
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros, the check reads one")
    if state not in ("top", "done"):
        raise PinError(f"{path}: ends inside a statement ({state})")
    if not pins:
        raise PinError(f"{path}: no signal pin")
    return macros[0], pins


# DEF

DEF_TOKEN = re.compile(r"\"[^\"]*\"|[^\s()]+|[()]")
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Signal pins of a DEF's PINS section, shapes moved to where they stand."""
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = Fraction(1, int(units.group(1)))
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise PinError(f"{path}: no PINS section")
    declared = int(section.group(1))
    statements = [part.strip() for part in section.group(2).split(";")]
    if statements[-1]:
        raise PinError(f"{path}: PINS ends without ';' after '{statements[-1][:60]}'")
    statements = statements[:-1]
    if len(statements) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        tokens = DEF_TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != "-":
            raise PinError(f"{path}: pin statement '{statement[:60]}' does not start with '- name'")
        name = tokens[1]
        pin = parse_def_pin(path, name, tokens[2:], scale)
        if pin is None:
            continue
        if name in pins:
            raise PinError(f"{path}: pin {name} twice")
        pins[name] = pin
    if not pins:
        raise PinError(f"{path}: no signal pin")
    return pins


def parse_def_pin(path, name, tokens, scale):
    where = f"{path}: pin {name}"
    fields = {"ports": 0, "shapes": []}
    place = None
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise PinError(f"{where}: ends early")
        words = tokens[position:position + count]
        position += count
        return words

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise PinError(f"{where}: expected a point, found {opening} {x} {y} {closing}")
        return micron(x, where) * scale, micron(y, where) * scale

    while position < len(tokens):
        if take(1)[0] != "+":
            raise PinError(f"{where}: expected '+' at '{' '.join(tokens[position - 1:position + 3])}'")
        key = take(1)[0]
        if key in ("NET", "DIRECTION", "USE"):
            fields[key] = take(1)[0]
        elif key == "SPECIAL":
            fields["SPECIAL"] = True
        elif key == "PORT":
            fields["ports"] += 1
        elif key == "LAYER":
            layer = take(1)[0]
            if tokens[position] == "MASK":
                take(2)
            low, high = point(), point()
            fields["shapes"].append((layer, low, high))
        elif key in ("PLACED", "FIXED", "COVER"):
            place = (point(), take(1)[0])
        elif fields.get("USE") in SUPPLY_USES:
            return None
        else:
            raise PinError(f"{where}: '+ {key}' is not read by this check")
    if fields.get("USE") in SUPPLY_USES:
        return None
    if fields["ports"] > 1 or len(fields["shapes"]) != 1:
        raise PinError(f"{where}: {len(fields['shapes'])} shapes in {max(fields['ports'], 1)} ports, "
                       "a table pin has one")
    if place is None:
        raise PinError(f"{where}: not placed")
    (origin_x, origin_y), orient = place
    if orient not in ORIENTS:
        raise PinError(f"{where}: orientation {orient}")
    layer, low, high = fields["shapes"][0]
    corners = [ORIENTS[orient](*low), ORIENTS[orient](*high)]
    xs = [origin_x + x for x, _ in corners]
    ys = [origin_y + y for _, y in corners]
    return Pin(name, fields.get("DIRECTION"), layer, (min(xs), min(ys), max(xs), max(ys)))


# Tables

def read_table(path):
    text = read_text(path, "table")
    rows = [line for line in text.split("\n") if line and not line.startswith("#")]
    reader = csv.reader(rows)
    header = next(reader, None)
    if header != FIELDS:
        raise PinError(f"{path}: header {header}, expected {FIELDS}")
    pins = {}
    for number, row in enumerate(reader, 2):
        where = f"{path}: row {number} of the data"
        if len(row) != len(FIELDS):
            raise PinError(f"{where}: {len(row)} fields")
        name, direction, layer = row[:3]
        x, y, width, height = (micron(value, where) for value in row[3:])
        if width <= 0 or height <= 0:
            raise PinError(f"{where}: pin {name} has no area")
        if name in pins:
            raise PinError(f"{where}: pin {name} twice")
        pins[name] = Pin(name, direction, layer, (x, y, x + width, y + height))
    if not pins:
        raise PinError(f"{path}: no pin")
    return pins


def write_table(lef, source, out):
    macro, pins = read_lef(lef)
    text = io.StringIO()
    text.write(f"# Generated by scripts/pins.py (make pin-tables) from {source}; do not edit.\n")
    text.write(f"# Signal pins of {macro}: direction, layer, lower left corner and size in microns.\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(FIELDS)
    for name in sorted(pins):
        pin = pins[name]
        xlo, ylo, xhi, yhi = pin.rect
        writer.writerow([name, pin.direction, pin.layer, show(xlo), show(ylo), show(xhi - xlo), show(yhi - ylo)])
    with open(out, "w") as handle:
        handle.write(text.getvalue())
    print(f"pins: wrote {len(pins)} signal pins of {macro} to {out}")


# Check

def compare(table, pins, label, with_direction, limit=20):
    """Lines naming each difference of one view against the table."""
    lines = []
    for name in sorted(set(table) | set(pins)):
        want, have = table.get(name), pins.get(name)
        if have is None:
            lines.append(f"{label}: {name} missing (table {want.describe(with_direction)})")
        elif want is None:
            lines.append(f"{label}: {name} is not in the table ({have.describe(with_direction)})")
        elif (want.layer, want.rect) != (have.layer, have.rect) or \
                (with_direction and want.direction != have.direction):
            lines.append(f"{label}: {name} {have.describe(with_direction)}, "
                         f"table {want.describe(with_direction)}")
    shown = lines[:limit]
    if len(lines) > limit:
        shown.append(f"{label}: ... and {len(lines) - limit} more")
    return len(lines), shown


def check(table_path, def_path, lef_paths):
    table = read_table(table_path)
    if def_path is None and not lef_paths:
        raise PinError("no DEF and no LEF to check")
    views = [(f"DEF {def_path}", read_def(def_path), False)] if def_path else []
    for lef in lef_paths:
        _, pins = read_lef(lef)
        views.append((f"LEF {lef}", pins, True))
    failed = False
    for label, pins, with_direction in views:
        count, lines = compare(table, pins, label, with_direction)
        for line in lines:
            print(f"pins: {line}")
        if count:
            failed = True
            print(f"pins: {label}: {count} of {len(table)} table pins differ or are missing or extra")
        else:
            print(f"pins: {label}: {len(pins)} of {len(table)} signal pins equal the table")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write a pin table from an abstract LEF")
    table.add_argument("lef")
    table.add_argument("--source", required=True, help="what the LEF is, for the table's first line")
    table.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="compare a DEF and LEF views with a pin table")
    checker.add_argument("table")
    checker.add_argument("--def", dest="def_path")
    checker.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        if args.command == "table":
            write_table(args.lef, args.source, args.out)
            return 0
        failed = check(args.table, args.def_path, args.lef)
    except PinError as error:
        print(f"pins: FAIL: {error}")
        return 1
    print(f"pins: {'FAIL' if failed else 'PASS'} against {args.table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
