#!/usr/bin/env python3
"""Check that a revision's hand-off views can replace the reference's in a closed chip."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

CORNERS = ("SS", "FF")
MODEL_FILE = "jcr_1410_{}.lib"
TABLE_LIMIT_PS = 5.0
# The clock pins' own tables: a chip must meet the pulse widths and the period, so only a larger one fails; the
# clock tree paths reach the block's deepest and shallowest sinks, which the port arcs leave out, and are shown.
CLOCK_LIMITS = ("min_pulse_width", "minimum_period")
CLOCK_PATHS = ("max_clock_tree_path", "min_clock_tree_path")
CLOCK_CAPACITANCE_LIMIT = 0.10
NUMERIC_COLUMNS = ("x_um", "y_um")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when", "mode")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.unreadable = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def cannot_read(self, names, error):
        for name in names:
            print(f"FAIL {name}: {error}")
        self.failures += len(names)
        self.unreadable += 1


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")


# Pin table

def read_pin_table(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = list(csv.reader(lines))
    if not rows:
        raise Unreadable(f"{path}: no header")
    header = rows[0]
    if "port" not in header:
        raise Unreadable(f"{path}: no port column in the header")
    table = {}
    for row_number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Unreadable(f"{path}: row {row_number} has {len(row)} fields, the header {len(header)}")
        entry = dict(zip(header, row))
        for column in NUMERIC_COLUMNS:
            if column in entry:
                entry[column] = number(entry[column], f"{path} row {row_number}")
        if entry["port"] in table:
            raise Unreadable(f"{path}: {entry['port']} is listed twice")
        table[entry["port"]] = entry
    if not table:
        raise Unreadable(f"{path}: no rows")
    return header, table


def check_pin_table(report, reference_dir, revision_dir):
    try:
        reference_header, reference = read_pin_table(os.path.join(reference_dir, "pins.csv"))
        revision_header, revision = read_pin_table(os.path.join(revision_dir, "pins.csv"))
    except Unreadable as error:
        report.cannot_read(["pin table"], error)
        return
    faults = []
    if reference_header != revision_header:
        faults.append(f"columns {','.join(revision_header)}, reference {','.join(reference_header)}")
    faults += [f"{port} missing" for port in reference if port not in revision]
    faults += [f"{port} added" for port in revision if port not in reference]
    worst = (Decimal(0), None)
    for port in sorted(set(reference) & set(revision)):
        before, after = reference[port], revision[port]
        changed = [column for column in reference_header if before.get(column) != after.get(column)]
        if not changed:
            continue
        moves = [abs(after[column] - before[column]) for column in NUMERIC_COLUMNS
                 if column in changed and column in after]
        if moves and max(moves) > worst[0]:
            worst = (max(moves), port)
        faults.append(f"{port} " + ", ".join(f"{column} {after.get(column)} (was {before.get(column)})"
                                            for column in changed))
    summary = f"{len(reference)} rows, columns {','.join(reference_header)}"
    if worst[1]:
        summary += f", worst move {worst[0]} um at {worst[1]}"
    elif not faults:
        summary += ", every row equal, worst difference 0"
    report.result("pin table", not faults, summary + (f": {'; '.join(faults[:8])}" if faults else "")
                  + (f"; and {len(faults) - 8} more" if len(faults) > 8 else ""))


# Abstract

def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return [token for line in text.splitlines() for token in line.split("#", 1)[0].split()]


def read_statement(tokens, index, path):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise Unreadable(f"{path}: {tokens[index]} has no closing ';'")
    return tokens[index:end], end + 1


def read_shapes(tokens, index, path, owner):
    shapes = []
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            return shapes, index + 1
        words, index = read_statement(tokens, index, path)
        where = f"{path}: {owner} {' '.join(words)}"
        if word == "LAYER" and len(words) >= 2:
            layer = words[1]
            continue
        if word in ("WIDTH", "CLASS"):
            continue
        if layer is None:
            raise Unreadable(f"{where}: shape before any LAYER")
        points = words[1:]
        if points[:1] == ["MASK"]:
            points = points[2:]
        if word == "RECT" and len(points) == 4:
            x1, y1, x2, y2 = (number(point, where) for point in points)
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
            shapes.append((layer, "POLYGON", tuple(number(point, where) for point in points)))
        elif word == "VIA" and len(points) == 3:
            shapes.append((layer, "VIA " + points[2], tuple(number(point, where) for point in points[:2])))
        else:
            raise Unreadable(f"{where}: can't read the shape")
    raise Unreadable(f"{path}: {owner} has no END")


def read_abstract(path):
    tokens = lef_tokens(path)
    macros = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == ["LIBRARY"]:
            break
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            try:
                index = tokens.index(word, index + 1) + 1
            except ValueError:
                raise Unreadable(f"{path}: {word} has no END")
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
                index += 1
            if index == len(tokens):
                raise Unreadable(f"{path}: {word} {name} has no END")
            index += 2
        elif word == "MACRO":
            name = tokens[index + 1]
            macros[name], index = read_macro(tokens, index + 2, path, name)
        else:
            _, index = read_statement(tokens, index, path)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, needs one")
    name, macro = macros.popitem()
    if "SIZE" not in macro["outline"]:
        raise Unreadable(f"{path}: MACRO {name} has no SIZE")
    macro["outline"]["MACRO"] = name
    return macro


def read_macro(tokens, index, path, name):
    zero = (Decimal(0), Decimal(0))
    macro = {"outline": {"ORIGIN": zero, "FOREIGN": (name,) + zero}, "pins": {}, "obstructions": []}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == [name]:
            return macro, index + 2
        if word == "PIN":
            pin = tokens[index + 1]
            macro["pins"][pin], index = read_pin(tokens, index + 2, path, pin)
        elif word == "OBS":
            shapes, index = read_shapes(tokens, index + 1, path, "OBS")
            macro["obstructions"] += shapes
        else:
            words, index = read_statement(tokens, index, path)
            where = f"{path}: {' '.join(words)}"
            if word == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["outline"][word] = (number(words[1], where), number(words[3], where))
            elif word == "ORIGIN" and len(words) == 3:
                macro["outline"][word] = tuple(number(value, where) for value in words[1:])
            elif word == "FOREIGN" and len(words) in (2, 4, 5):
                offset = tuple(number(value, where) for value in words[2:4]) or zero
                macro["outline"][word] = (words[1],) + offset + tuple(words[4:])
            elif word in ("CLASS", "SYMMETRY", "SITE"):
                macro["outline"][word] = tuple(words[1:])
            elif word in ("SIZE", "ORIGIN", "FOREIGN"):
                raise Unreadable(f"{where}: can't read it")
    raise Unreadable(f"{path}: MACRO {name} has no END")


def read_pin(tokens, index, path, name):
    pin = {"DIRECTION": "INPUT", "USE": "SIGNAL", "shapes": []}
    while index < len(tokens):
        word = tokens[index]
        if word == "END" and tokens[index + 1:index + 2] == [name]:
            pin["shapes"].sort()
            return pin, index + 2
        if word == "PORT":
            shapes, index = read_shapes(tokens, index + 1, path, f"PIN {name}")
            pin["shapes"] += shapes
        else:
            words, index = read_statement(tokens, index, path)
            if word in ("DIRECTION", "USE") and len(words) >= 2:
                pin[word] = words[1]
    raise Unreadable(f"{path}: PIN {name} has no END")


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(str(point) for point in points)}"


def check_abstract(report, reference_dir, revision_dir):
    items = ["abstract outline", "abstract pins", "abstract obstructions"]
    try:
        reference = read_abstract(os.path.join(reference_dir, "jcr.lef"))
        revision = read_abstract(os.path.join(revision_dir, "jcr.lef"))
    except Unreadable as error:
        report.cannot_read(items, error)
        return

    # Outline
    def words(value):
        return " ".join(str(part) for part in value) if isinstance(value, tuple) else value

    faults = [f"{key} {words(revision['outline'].get(key, ('(none)',)))}, reference {words(value)}"
              for key, value in reference["outline"].items() if revision["outline"].get(key) != value]
    faults += [f"{key} {words(value)} only in the revision" for key, value in revision["outline"].items()
               if key not in reference["outline"]]
    outline = reference["outline"]
    size = reference["outline"]["SIZE"]
    apart = [abs(a - b) for a, b in zip(size, revision["outline"]["SIZE"])] + \
        [abs(a - b) for a, b in zip(outline["ORIGIN"], revision["outline"].get("ORIGIN", outline["ORIGIN"]))]
    report.result(items[0], not faults,
                  f"MACRO {outline['MACRO']} SIZE {size[0]} BY {size[1]} ORIGIN {words(outline['ORIGIN'])}, "
                  f"worst difference {max(apart)} um" + (f": {'; '.join(faults)}" if faults else ", the same"))

    # Pin shapes, direction and use
    faults = [f"{pin} missing" for pin in reference["pins"] if pin not in revision["pins"]]
    faults += [f"{pin} added" for pin in revision["pins"] if pin not in reference["pins"]]
    worst = (Decimal(0), None)
    for name in sorted(set(reference["pins"]) & set(revision["pins"])):
        before, after = reference["pins"][name], revision["pins"][name]
        for key in ("DIRECTION", "USE"):
            if before[key] != after[key]:
                faults.append(f"{name} {key} {after[key]}, reference {before[key]}")
        if before["shapes"] == after["shapes"]:
            continue
        moved = [(old, new) for old, new in zip(before["shapes"], after["shapes"]) if old != new]
        if len(before["shapes"]) == len(after["shapes"]) and \
                all(old[:2] == new[:2] and len(old[2]) == len(new[2]) for old, new in moved):
            move = max(abs(a - b) for old, new in moved for a, b in zip(old[2], new[2]))
            if move > worst[0]:
                worst = (move, name)
            faults.append(f"{name} {shape_text(moved[0][1])}, reference {shape_text(moved[0][0])}")
        else:
            faults.append(f"{name} has {len(after['shapes'])} shapes, reference {len(before['shapes'])}")
            worst = (worst[0], worst[1] or name)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    summary = f"{len(reference['pins'])} pins, {shapes} shapes"
    summary += f", worst move {worst[0]} um at {worst[1]}" if worst[1] else ""
    summary += f": {'; '.join(faults[:8])}" if faults else ", each equal in layer and rectangle"
    summary += f"; and {len(faults) - 8} more" if len(faults) > 8 else ""
    report.result(items[1], not faults, summary)

    # Obstruction layers, and a note on their shapes
    layers = {}
    for label, macro in (("reference", reference), ("revision", revision)):
        layers[label] = defaultdict(Counter)
        for shape in macro["obstructions"]:
            layers[label][shape[0]][shape] += 1
    missing = sorted(set(layers["reference"]) - set(layers["revision"]))
    added = sorted(set(layers["revision"]) - set(layers["reference"]))
    faults = [f"{layer} missing" for layer in missing] + [f"{layer} added" for layer in added]
    report.result(items[2], not faults, f"layers {' '.join(sorted(layers['reference']))}"
                  + (f": {'; '.join(faults)}" if faults else ", the same"))
    notes = []
    for layer in sorted(set(layers["reference"]) & set(layers["revision"])):
        before, after = layers["reference"][layer], layers["revision"][layer]
        if before != after:
            notes.append(f"{layer} {sum((after - before).values())} shapes new and {sum((before - after).values())} "
                         f"gone of {sum(before.values())}")
    print("NOTE abstract obstruction shapes: " + ("; ".join(notes) if notes else "the same"))


# Timing models

def liberty_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    pattern = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+|[ \t\r]+', re.S)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: can't read '{text[position:position + 20]}'")
        token = match.group()
        if token == "\n":
            tokens.append(("\n", line))
        elif token.startswith('"'):
            tokens.append((token[1:-1], line, "string"))
        elif not token.startswith("/*") and not token.startswith("\\") and token.strip():
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek():
        while position < len(tokens) and tokens[position][0] == "\n":
            skip()
        return tokens[position] if position < len(tokens) else (None, -1)

    def skip():
        nonlocal position
        position += 1

    def expect(text):
        token = peek()
        if token[0] != text or len(token) > 2:
            raise Unreadable(f"{path}:{token[1]}: expected '{text}', found '{token[0]}'")
        skip()

    def arguments():
        expect("(")
        values = []
        while True:
            token = peek()
            if token[0] == ")" and len(token) == 2:
                skip()
                return values
            if token[0] is None:
                raise Unreadable(f"{path}: the file ends inside an argument list")
            if token[0] != "," or len(token) > 2:
                values.append(token[0])
            skip()

    def body(group):
        while True:
            name, line, *_ = peek()
            if name == "}":
                skip()
                return
            if name is None:
                raise Unreadable(f"{path}: group {group.kind} at line {group.line} has no closing brace")
            skip()
            following = peek()[0]
            if following == ":":
                skip()
                value = []
                while position < len(tokens):
                    token = tokens[position]
                    if len(token) == 2 and token[0] in (";", "\n", "}"):
                        break
                    value.append(token[0])
                    skip()
                if not value:
                    raise Unreadable(f"{path}:{line}: {name} has no value")
                if position < len(tokens) and tokens[position][0] == ";":
                    skip()
                group.attributes.setdefault(name, []).append(" ".join(value))
            elif following == "(":
                args = arguments()
                if peek()[0] == "{":
                    skip()
                    child = Group(name, args, line)
                    group.groups.append(child)
                    body(child)
                else:
                    if peek()[0] == ";":
                        skip()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unreadable(f"{path}:{line}: can't read the statement '{name} {following}'")

    name, line, *_ = peek()
    if name != "library":
        raise Unreadable(f"{path}:{line}: expected a library group, found '{name}'")
    skip()
    library = Group(name, arguments(), line)
    expect("{")
    body(library)
    if peek()[0] is not None:
        raise Unreadable(f"{path}:{peek()[1]}: text after the library group")
    return library


def attribute(group, name, path, required=True):
    values = group.attributes.get(name)
    if not values:
        if required:
            raise Unreadable(f"{path}: {group.kind}({', '.join(group.args)}) at line {group.line} has no {name}")
        return None
    if len(values) > 1:
        raise Unreadable(f"{path}: {group.kind} at line {group.line} gives {name} {len(values)} times")
    return values[0]


def unit_scale(text, units, path, name):
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-zA-Z]+)", text.strip())
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{path}: can't read {name} '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text, path, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{path}: {where}: can't read '{text[:40]}'")


def read_model(path):
    library = parse_liberty(path)
    time_text = attribute(library, "time_unit", path)
    time_scale = unit_scale(time_text, TIME_UNITS, path, "time_unit")
    load = attribute(library, "capacitive_load_unit", path)
    if not isinstance(load, list) or len(load) != 2:
        raise Unreadable(f"{path}: can't read capacitive_load_unit")
    load_scale = unit_scale(" ".join(load), CAPACITANCE_UNITS, path, "capacitive_load_unit")
    templates = {}
    for template in library.find("lu_table_template"):
        axes = []
        for axis in (1, 2, 3):
            variable = attribute(template, f"variable_{axis}", path, required=False)
            if variable is None:
                break
            index = attribute(template, f"index_{axis}", path, required=False)
            axes.append((variable, numbers(" ".join(index), path, template.args[0]) if index else None))
        templates[template.args[0]] = axes
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, needs one")
    model = {"time": time_text, "time_scale": time_scale, "load_scale": load_scale, "pins": {}, "arcs": {}}

    def add_pin(group, name, direction):
        if name in model["pins"]:
            raise Unreadable(f"{path}: pin {name} is given twice")
        direction = attribute(group, "direction", path, required=False) or direction
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        capacitance = {}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            value = attribute(group, key, path, required=False)
            if value is not None:
                capacitance[key] = numbers(value, path, f"{name} {key}")[0] * load_scale
        model["pins"][name] = {"direction": direction, "clock": attribute(group, "clock", path, False) == "true",
                               "capacitance": capacitance}
        seen = Counter()
        for timing in group.find("timing"):
            key = tuple(str(attribute(timing, word, path, required=False) or "-") for word in ARC_KEYS)
            seen[key] += 1
            model["arcs"][(name, key, seen[key])] = read_tables(timing, name, templates, model, path)

    for child in cells[0].groups:
        if child.kind == "pin":
            for name in child.args:
                add_pin(child, name, None)
        elif child.kind in ("bus", "bundle"):
            direction = attribute(child, "direction", path, required=False)
            for pin in child.find("pin"):
                for name in pin.args:
                    add_pin(pin, name, direction)
            if child.find("timing"):
                raise Unreadable(f"{path}: {child.kind} {child.args[0]} has timing of its own")
    if not model["pins"]:
        raise Unreadable(f"{path}: no pins")
    return model


def read_tables(timing, pin, templates, model, path):
    tables = {}
    for table in timing.groups:
        where = f"{pin} {table.kind} at line {table.line}"
        values = attribute(table, "values", path, required=False)
        if values is None:
            raise Unreadable(f"{path}: {where} has no values")
        name = table.args[0] if table.args else "scalar"
        if name != "scalar" and name not in templates:
            raise Unreadable(f"{path}: {where} names no template of the library ({name})")
        axes = []
        for axis_number, (variable, index) in enumerate(templates.get(name, []), 1):
            own = attribute(table, f"index_{axis_number}", path, required=False)
            if own is not None:
                index = numbers(" ".join(own), path, where)
            if index is None:
                raise Unreadable(f"{path}: {where} has no index_{axis_number}")
            if "transition" in variable or "time" in variable:
                scale = model["time_scale"]
            elif "capacitance" in variable:
                scale = model["load_scale"]
            else:
                raise Unreadable(f"{path}: {where} has an axis of {variable}, in no known unit")
            axes.append([value * scale for value in index])
        if len(axes) > 2:
            raise Unreadable(f"{path}: {where} has {len(axes)} axes")
        rows = [numbers(row, path, where) for row in values]
        flat = [value * model["time_scale"] for row in rows for value in row]
        size = 1
        for axis in axes:
            size *= len(axis)
        if len(flat) != size:
            raise Unreadable(f"{path}: {where} holds {len(flat)} values for {size} table points")
        if table.kind in tables:
            raise Unreadable(f"{path}: {where} is given twice in one arc")
        tables[table.kind] = (axes, flat)
    if not tables:
        raise Unreadable(f"{path}: {pin} has an arc at line {timing.line} without tables")
    return tables


def interpolate(axes, flat, point):
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if not axes:
        return flat[0]
    if len(axes) == 1:
        lower, upper, share = bracket(axes[0], point[0])
        return flat[lower] + share * (flat[upper] - flat[lower])
    columns = len(axes[1])
    row_low, row_high, row_share = bracket(axes[0], point[0])
    column_low, column_high, column_share = bracket(axes[1], point[1])

    def at(row, column):
        return flat[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def grid(axes):
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def arc_text(key):
    pin, (related, kind, sense, condition, when, mode), count = key
    extras = [sense] if sense != "-" else []
    extras += [f"sdf_cond {condition}"] if condition != "-" else []
    extras += [f"when {when}"] if when != "-" else []
    extras += [f"mode {mode}"] if mode != "-" else []
    extras += [f"copy {count}"] if count > 1 else []
    return f"{pin} from {related} {kind}" + (f" ({', '.join(extras)})" if extras else "")


def check_model(report, corner, reference_dir, revision_dir):
    items = [f"{corner} model pins", f"{corner} model arcs", f"{corner} model tables", f"{corner} clock capacitance"]
    try:
        reference = read_model(os.path.join(reference_dir, MODEL_FILE.format(corner)))
        revision = read_model(os.path.join(revision_dir, MODEL_FILE.format(corner)))
    except Unreadable as error:
        report.cannot_read(items, error)
        return

    # Pins and directions
    faults = [f"{pin} missing" for pin in reference["pins"] if pin not in revision["pins"]]
    faults += [f"{pin} added" for pin in revision["pins"] if pin not in reference["pins"]]
    faults += [f"{pin} {revision['pins'][pin]['direction']}, reference {before['direction']}"
               for pin, before in reference["pins"].items()
               if pin in revision["pins"] and revision["pins"][pin]["direction"] != before["direction"]]
    report.result(items[0], not faults, f"{len(reference['pins'])} pins"
                  + (f": {'; '.join(faults[:8])}" if faults else ", each with the same direction"))

    # Arcs
    only_reference = [key for key in reference["arcs"] if key not in revision["arcs"]]
    only_revision = [key for key in revision["arcs"] if key not in reference["arcs"]]
    faults = [f"{arc_text(key)} only in the reference" for key in only_reference]
    faults += [f"{arc_text(key)} only in the revision" for key in only_revision]
    report.result(items[1], not faults, f"{len(reference['arcs'])} arcs on "
                  f"{len({key[0] for key in reference['arcs']})} pins"
                  + (f": {'; '.join(faults[:8])}" if faults else ", the same related pin, type and sense")
                  + (f"; and {len(faults) - 8} more" if len(faults) > 8 else ""))

    # Every table point, in ps, at the reference's index points
    clock_pins = {pin for pin, entry in reference["pins"].items() if entry["clock"]}
    faults = []
    clock_notes = []
    worst = (0.0, None)
    tables = regridded = 0
    for key in sorted(set(reference["arcs"]) & set(revision["arcs"])):
        own = key[0] in clock_pins and key[1][1] in CLOCK_LIMITS + CLOCK_PATHS
        before, after = reference["arcs"][key], revision["arcs"][key]
        for kind in sorted(set(before) | set(after)):
            if kind not in after or kind not in before:
                faults.append(f"{arc_text(key)}: {kind} only in the {'reference' if kind in before else 'revision'}")
                continue
            (axes, values), (other_axes, other_values) = before[kind], after[kind]
            if len(axes) != len(other_axes):
                faults.append(f"{arc_text(key)}: {kind} has {len(other_axes)} axes, reference {len(axes)}")
                continue
            tables += 1
            same_axes = all(len(a) == len(b) and all(abs(x - y) <= 1e-6 * max(1.0, abs(x)) for x, y in zip(a, b))
                            for a, b in zip(axes, other_axes))
            regridded += not same_axes
            points = grid(axes)
            beyond = []
            for index, point in enumerate(points):
                found = other_values[index] if same_axes else interpolate(other_axes, other_values, point)
                apart = found - values[index]
                if own:
                    if abs(apart) > TABLE_LIMIT_PS:
                        beyond.append(apart)
                    continue
                if abs(apart) > abs(worst[0]):
                    worst = (apart, f"{arc_text(key)} {kind} point {index}")
                if abs(apart) > TABLE_LIMIT_PS:
                    beyond.append(apart)
            if beyond and own:
                text = f"{arc_text(key)} {kind}: {min(beyond):+.2f} to {max(beyond):+.2f} ps"
                if key[1][1] in CLOCK_LIMITS and max(beyond) > 0:
                    faults.append(text + ", a larger requirement on the chip's clock")
                else:
                    clock_notes.append(text)
            elif beyond:
                faults.append(f"{arc_text(key)} {kind}: {len(beyond)} of {len(points)} points beyond the limit, "
                              f"{min(beyond):+.2f} to {max(beyond):+.2f} ps")
    summary = f"{tables} tables in time unit {reference['time']} (revision {revision['time']}), limit " \
              f"{TABLE_LIMIT_PS:.0f} ps, worst {worst[0]:+.2f} ps" + (f" in {worst[1]}" if worst[1] else "")
    if regridded:
        summary += f", {regridded} tables read at the reference's index points because their indices differ"
    report.result(items[2], tables > 0 and not faults, summary + (f": {'; '.join(faults[:6])}" if faults else "")
                  + (f"; and {len(faults) - 6} more" if len(faults) > 6 else ""))
    print(f"NOTE {corner} clock pin tables beyond {TABLE_LIMIT_PS:.0f} ps, smaller limits and tree paths: "
          + ("; ".join(clock_notes) if clock_notes else "none"))

    # Clock pins
    clocks = sorted(pin for pin, entry in reference["pins"].items() if entry["clock"])
    bare = [pin for pin in clocks if "capacitance" not in reference["pins"][pin]["capacitance"]]
    if not clocks or bare:
        report.cannot_read([items[3]], f"clock pins without a capacitance in the reference: {' '.join(bare)}"
                           if bare else "the reference marks no clock pin")
        return
    faults = []
    worst = (0.0, None)
    for pin in sorted(set(clocks) | {pin for pin, entry in revision["pins"].items() if entry["clock"]}):
        before = reference["pins"].get(pin)
        after = revision["pins"].get(pin)
        if before is None or after is None or before["clock"] != after["clock"]:
            faults.append(f"{pin} is a clock pin in only one model")
            continue
        for key, value in before["capacitance"].items():
            if key not in after["capacitance"]:
                faults.append(f"{pin} has no {key} in the revision")
                continue
            share = (after["capacitance"][key] - value) / value
            if abs(share) > abs(worst[0]):
                worst = (share, f"{pin} {key}")
            if abs(share) > CLOCK_CAPACITANCE_LIMIT:
                faults.append(f"{pin} {key} {after['capacitance'][key]:.4f} fF, reference {value:.4f} fF")
    loads = ", ".join(f"{pin} {reference['pins'][pin]['capacitance']['capacitance']:.4f} fF" for pin in clocks)
    report.result(items[3], not faults,
                  f"{loads}, limit {100 * CLOCK_CAPACITANCE_LIMIT:.0f}%, worst {100 * worst[0]:+.2f}%"
                  + (f" in {worst[1]}" if worst[1] else "") + (f": {'; '.join(faults)}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="folder of the reference views (jcr.lef, pins.csv and the timing models)")
    parser.add_argument("revision", help="folder of the revision's views")
    args = parser.parse_args()
    report = Report()
    for folder in (args.reference, args.revision):
        if not os.path.isdir(folder):
            print(f"FAIL views: {folder} is not a folder")
            return 2
    print(f"Drop-in check of {args.revision} against {args.reference}")
    check_pin_table(report, args.reference, args.revision)
    check_abstract(report, args.reference, args.revision)
    for corner in CORNERS:
        check_model(report, corner, args.reference, args.revision)
    if report.failures:
        print(f"drop-in check: {report.failures} failed" + (", views unreadable" if report.unreadable else ""))
        return 2 if report.unreadable else 1
    print("drop-in check: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
