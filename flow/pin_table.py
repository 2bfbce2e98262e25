#!/usr/bin/env python3
"""Hand-off pin table: edge, layer and centre of every signal pin of a DEF, as CSV."""

import argparse
import csv
import io
import os
import sys

EDGES = ("west", "east", "south", "north")
COLUMNS = ("port", "direction", "edge", "layer", "x_um", "y_um")
FAULTS_SHOWN = 10

# Pin shape corner (x, y) turned by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class TableError(Exception):
    pass


def points(words):
    values = []
    index = 0
    while index < len(words):
        if words[index] != "(" or words[index + 3] != ")":
            raise ValueError
        values.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return values


# DEF: units, die and the PINS section, read up to its end
def read_def(path):
    design = {"pins": []}
    declared = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                try:
                    if words[0] == "UNITS":
                        design["dbu"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        corners = points(words[1:-1])
                        design["die"] = (min(x for x, _ in corners), min(y for _, y in corners),
                                         max(x for x, _ in corners), max(y for _, y in corners))
                    elif words[0] == "PINS":
                        declared = int(words[1])
                except (ValueError, IndexError):
                    raise TableError(f"line {number} cannot be read: {line.strip()}")
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if words[-1] == ";":
                design["pins"].append(statement)
                statement = []
        else:
            raise TableError("no complete PINS section")
    for key, keyword in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if key not in design:
            raise TableError(f"no {keyword} statement")
    if statement or len(design["pins"]) != declared:
        raise TableError(f"PINS declares {declared} pins and holds {len(design['pins'])} complete statements")
    return design


# One pin statement: name, use, direction, shapes and placement
def read_pin(words):
    if words[0] != "-" or len(words) < 3:
        raise ValueError
    pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "direction": None, "shapes": [],
           "placed": None, "other": []}
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise ValueError
        keyword = words[index + 1]
        following = index + 2
        while following < len(words) and words[following] not in ("+", ";"):
            following += 1
        fields = words[index + 2:following]
        if keyword == "USE":
            pin["use"] = fields[0]
        elif keyword == "DIRECTION":
            pin["direction"] = fields[0].lower()
        elif keyword == "LAYER":
            start = fields.index("(")
            corners = points(fields[start:])
            if len(corners) != 2:
                raise ValueError
            pin["shapes"].append((fields[0], corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            (origin,) = points(fields[:4])
            pin["placed"] = (origin, fields[4])
        elif keyword in ("POLYGON", "VIA"):
            pin["other"].append(keyword.lower())
        index = following
    if words[-1] != ";":
        raise ValueError
    return pin


def pin_row(pin, die, dbu):
    if pin["direction"] is None:
        raise TableError("has no direction")
    if pin["placed"] is None:
        raise TableError("is not placed")
    if pin["other"] or len(pin["shapes"]) != 1:
        raise TableError(f"has {len(pin['shapes']) + len(pin['other'])} shapes, the table takes one rectangle")
    (x, y), orient = pin["placed"]
    if orient not in ORIENTATIONS:
        raise TableError(f"has the orientation {orient}")
    layer, corners = pin["shapes"][0]
    turned = [ORIENTATIONS[orient](*corner) for corner in corners]
    left, right = sorted(x + corner[0] for corner in turned)
    bottom, top = sorted(y + corner[1] for corner in turned)
    x0, y0, x1, y1 = die
    edges = [edge for edge, reached in zip(EDGES, (left <= x0, right >= x1, bottom <= y0, top >= y1)) if reached]
    if len(edges) != 1:
        raise TableError(f"reaches {len(edges)} edges of the die, needs one")
    centre = ((left + right) / 2, (bottom + top) / 2)
    along = centre[1] if edges[0] in ("west", "east") else centre[0]
    row = (pin["name"], pin["direction"], edges[0], layer, f"{centre[0] / dbu:.3f}", f"{centre[1] / dbu:.3f}")
    return (EDGES.index(edges[0]), along, pin["name"]), row


def pin_table(path):
    design = read_def(path)
    rows = []
    faults = []
    for words in design["pins"]:
        try:
            pin = read_pin(words)
        except (ValueError, IndexError):
            faults.append(f"the pin statement of {words[1] if len(words) > 1 else 'no name'} cannot be read")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        try:
            rows.append(pin_row(pin, design["die"], design["dbu"]))
        except TableError as error:
            faults.append(f"{pin['name']} {error}")
    if faults:
        shown = "; ".join(faults[:FAULTS_SHOWN])
        raise TableError(f"signal pins left without a row ({len(faults)}): {shown}")
    if not rows:
        raise TableError("no signal pins")
    return [row for _, row in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the block")
    parser.add_argument("-o", "--output", help="CSV file to write, standard output without it")
    args = parser.parse_args()

    try:
        rows = pin_table(args.def_file)
    except (OSError, TableError) as error:
        sys.exit(f"FAIL pin table: {args.def_file}: {error}")

    text = io.StringIO()
    text.write(f"# Generated by make pin-table from {args.def_file} (flow/pin_table.py); do not edit.\n")
    text.write("# Signal pins only (the supply pins VDD and VSS are left out), by edge in the order west, east, "
               "south, north, and along each edge from south to north or from west to east. Centres in um.\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    if args.output is None:
        sys.stdout.write(text.getvalue())
        return
    partial = args.output + ".partial"
    try:
        with open(partial, "w") as handle:
            handle.write(text.getvalue())
        os.replace(partial, args.output)
    except OSError as error:
        sys.exit(f"FAIL pin table: {error}")
    print(f"pin table: {len(rows)} signal pins of {args.def_file} written to {args.output}", file=sys.stderr)


if __name__ == "__main__":
    main()
