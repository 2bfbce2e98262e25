#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 7
CHAINS = 8

# Compact derivative's outline: 10% under release 1.1's die of 283.122 x 142.020 um, twice as wide as tall
COMPACT_DIE_AREA = 36188.0
COMPACT_WIDTH_RATIO = (1.99, 2.01)
COMPACT_MACROS = {"fakeram_256x128": 8, "fakeram7_256x32": 8, "fakeram_256x64": 4}
COMPACT_ORIENTATIONS = ("N", "FN")
# A pin edge must face two halos and 3 um of rows for the buffers on its pins, which is the least channel
# that the compact floorplan script accepts. Its stack channels are planned at 8.126 um.
CHANNEL_ROWS = 3.0

# Macro band: fourteen columns whose pin edges face seven channels, each with its width as the specification
# gives it (as built on the site grid) and the macros either side of it
COMPACT_COLUMNS = 14
COMPACT_FACES = 14
COMPACT_GAPS = 7
COMPACT_CHANNELS = [
    ("ch0", 9.254, r"u_coef0/u_bank_a_wide/", r"u_coef0/u_bank_b_wide/"),
    ("s01", 8.056, r"u_coef0/u_bank_[ab]_narrow/", r"u_coef1/u_bank_[ab]_narrow/"),
    ("ch1", 9.200, r"u_coef1/u_bank_a_wide/", r"u_coef1/u_bank_b_wide/"),
    ("cc", 9.200, r"u_cal/u_capture[02]/", r"u_cal/u_capture[13]/"),
    ("ch2", 9.254, r"u_coef2/u_bank_a_wide/", r"u_coef2/u_bank_b_wide/"),
    ("s23", 8.056, r"u_coef2/u_bank_[ab]_narrow/", r"u_coef3/u_bank_[ab]_narrow/"),
    ("ch3", 9.200, r"u_coef3/u_bank_a_wide/", r"u_coef3/u_bank_b_wide/"),
]
CHANNEL_TOLERANCE = 0.1


def bus(name, width, first=0):
    return [f"{name}[{bit}]" for bit in range(first, first + width)]


# Pin rule
# Every signal port by edge, in order of position along it (south to north, or west to east)
APB_PINS = ["pclk", "presetn", "apb_sel", "apb_enable", "apb_write"] + bus("apb_addr", 12) + \
    bus("apb_wdata", 32) + bus("apb_rdata", 32) + ["apb_ready", "apb_slverr"]
TEST_PINS = ["test_mode", "scan_en"] + bus("scan_in", 8)
ADC_PINS = ["clk_core", "rst_core_n", "adc_valid"] + bus("adc_data", 40)
CENTRE_PINS = ["corr_valid"] + bus("scan_out", 8)
PIN_EDGES = {
    "west": APB_PINS + bus("trc_in_data", 128),
    "east": bus("trc_out_data", 128),
    "south": TEST_PINS + ADC_PINS,
    "north": bus("corr_data", 32) + CENTRE_PINS + bus("corr_data", 32, 32),
}
PIN_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}

# Stretches of the north and south edges, each bounded by a side of two macros
PIN_SPANS = [(f"lane {lane}'s channel", bus("corr_data", 16, 16 * lane),
              (rf"u_coef{lane}/u_bank_a_wide/", "east"), (rf"u_coef{lane}/u_bank_b_wide/", "west"))
             for lane in range(4)] + [
    ("the capture channel", CENTRE_PINS, (r"u_cal/u_capture0/", "east"), (r"u_cal/u_capture1/", "west")),
    ("lane 1's column", TEST_PINS, (r"u_coef1/u_bank_a_wide/", "west"), (r"u_coef1/u_bank_b_wide/", "east")),
    ("the centre column", ADC_PINS, (r"u_cal/u_capture0/", "west"), (r"u_cal/u_capture1/", "east")),
]
PIN_FAULTS_SHOWN = 5

# Pin shape corner (x, y) turned by the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Bank A stands mirrored (DEF FN) with its pins facing east, bank B unmirrored (N) with pins facing west.
BANKS = [
    (r"u_coef(\d)/u_bank_a_", "FN", "east"),
    (r"u_coef(\d)/u_bank_b_", "N", "west"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


# LEF: sizes, classes, pin directions and, for blocks, the pins' average x
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "pins": {}, "pin_x": []}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in ("VDD", "VSS"):
                master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


def physical_only(master):
    signal_pins = [pin for pin in master["pins"] if pin not in ("VDD", "VSS")]
    return not signal_pins or "WELLTAP" in master["class"] or "SPACER" in master["class"] \
        or "ENDCAP" in master["class"]


# DEF: die, rows, components, pins and net connections
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "upper_wires": 0}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    for key in ("dbu", "die"):
        if key not in design:
            sys.exit(f"FAIL {path}: no {key.upper()} statement")
    return design


def parse_statement(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        entry = {"master": words[2], "placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = True
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
                entry["orient"] = words[index + 5]
        design["components"][name] = entry
    elif section == "PINS":
        if "POWER" in words or "GROUND" in words:
            return
        design["pins"][name] = read_pin(words)
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        attributes = words[index:]
        if any(word in ("ROUTED", "FIXED", "COVER") for word in attributes):
            design["upper_wires"] += sum(1 for word in attributes if re.fullmatch(r"M(8|9)", word))


# Layer, box and centre of a signal pin of one shape
def read_pin(words):
    pin = {"placed": False, "shapes": [], "fault": None}
    try:
        for index, word in enumerate(words):
            if word == "LAYER":
                start = words.index("(", index)
                corners = [int(words[start + offset]) for offset in (1, 2, 5, 6)]
                if words[start + 3] != ")" or words[start + 4] != "(" or words[start + 7] != ")":
                    raise ValueError
                pin["shapes"].append((words[index + 1], corners))
            elif word in ("POLYGON", "VIA"):
                pin["fault"] = f"has a {word.lower()} shape"
            elif word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                pin["placed"] = True
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
    except (ValueError, IndexError):
        pin["fault"] = "cannot be read"
        return pin
    if pin["fault"] or not pin["placed"]:
        return pin
    if orient not in ORIENTATIONS:
        pin["fault"] = f"has the orientation {orient}"
        return pin
    if len(pin["shapes"]) != 1:
        pin["fault"] = f"has {len(pin['shapes'])} shapes, needs one"
        return pin
    layer, (left, bottom, right, top) = pin["shapes"][0]
    corners = [ORIENTATIONS[orient](x, y) for x, y in ((left, bottom), (right, top))]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    pin.update(layer=layer, box=(xs[0], ys[0], xs[1], ys[1]), x=(xs[0] + xs[1]) / 2, y=(ys[0] + ys[1]) / 2)
    return pin


# Settings of the flow, read by Tcl itself
def read_settings(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name {layout core_width core_height core_margin utilization aspect signal_layers " \
              "clock_layers macro_halo} " \
              "{ puts \"$name=[set $name]\" }\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL settings: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], width, height)


def check_floorplan(report, design, floorplan, masters, settings):
    dbu = design["dbu"]
    if settings["layout"] not in ("base", "compact"):
        sys.exit(f"FAIL settings: unknown layout {settings['layout']}")
    compact = settings["layout"] == "compact"
    x0, y0, x1, y1 = design["die"]

    # Utilization at the start of placement
    rows = floorplan["rows"]
    if not rows:
        report.result("utilization", False, "the floorplan DEF has no rows")
    else:
        left = min(row[0] for row in rows) / dbu
        bottom = min(row[1] for row in rows) / dbu
        right = max(row[0] + row[2] * row[3] for row in rows) / dbu
        top = max(row[1] for row in rows) / dbu + row_height(masters)
        core = (right - left) * (top - bottom)
        cells = macros = 0.0
        for component in floorplan["components"].values():
            master = masters[component["master"]]
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macros += area
            elif not physical_only(master):
                cells += area
        utilization = (cells + macros) / core
        figure = f"cells {cells:.0f} + macros {macros:.0f} um2 over a core of {right - left:.2f} x " \
                 f"{top - bottom:.2f} um ({core:.0f} um2) = {100 * utilization:.1f}%"
        if compact:
            report.result("utilization", True, f"{figure}, recorded without a target because the compact "
                          f"outline follows from its area limit")
        else:
            target = float(settings["utilization"])
            report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                          f"{figure}, target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")

    # Outline
    core_box = core_bounds(design, masters)
    if compact:
        check_compact_outline(report, design, core_box, settings)
    else:
        aspect = (y1 - y0) / (x1 - x0)
        target = float(settings["aspect"])
        report.result("aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                      f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, height/width {aspect:.3f}, "
                      f"target {target}")

    # Macros: orientation, pin side, inside the core, halo free of cells
    halo = float(settings["macro_halo"]) * dbu
    blocks = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    if compact:
        check_compact_macros(report, blocks, core_box, masters, settings, dbu)
    else:
        check_bank_macros(report, blocks, masters)

    outside = []
    for name, component in blocks.items():
        if not component["placed"]:
            continue
        x, y, width, height = component_box(component, masters)
        if x < core_box[0] or y < core_box[1] or x + width * dbu > core_box[2] or y + height * dbu > core_box[3]:
            outside.append(plain(name))
    report.result("macros in core", bool(blocks) and not outside,
                  f"{len(blocks)} macros" + (f", outside: {' '.join(outside)}" if outside else " inside the core"))

    keepouts = []
    for name, component in blocks.items():
        if not component["placed"]:
            continue
        x, y, width, height = component_box(component, masters)
        keepouts.append((x - halo, y - halo, x + width * dbu + halo, y + height * dbu + halo, plain(name)))
    intruders = []
    placed_cells = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or not component["placed"]:
            continue
        placed_cells += 1
        x, y, width, height = component_box(component, masters)
        for left, bottom, right, top, macro in keepouts:
            if x < right and x + width * dbu > left and y < top and y + height * dbu > bottom:
                intruders.append(f"{plain(name)} in the halo of {macro}")
    report.result("macro halos", not intruders,
                  f"{placed_cells} placed cells checked against {len(keepouts)} halos of "
                  f"{float(settings['macro_halo']):.2f} um" + (": " + "; ".join(intruders[:10]) if intruders else ""))

    check_pins(report, [("placed", design), ("floorplan", floorplan)], masters)

    # Routing layers
    tops = {}
    for key in ("signal_layers", "clock_layers"):
        match = re.fullmatch(r"M(\d+)-M(\d+)", settings[key].strip())
        tops[key] = int(match.group(2)) if match else None
    bad = [f"{key} {settings[key]}" for key, top in tops.items() if top is None or top > TOP_SIGNAL_LAYER]
    report.result("routing layers", not bad and design["upper_wires"] == 0,
                  f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, "
                  f"{design['upper_wires']} routed segments of signal nets on M8 or M9, limit M{TOP_SIGNAL_LAYER}"
                  + (": " + "; ".join(bad) if bad else ""))


# Pins against the pin rule: coverage, edge and layer, order, the through-bus level, spans of the edge
def pin_faults(design, masters):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    pins = {plain(name): pin for name, pin in design["pins"].items()}
    faults = []

    edge_of = {}
    for edge, names in PIN_EDGES.items():
        for name in names:
            if name in edge_of:
                faults.append(f"the rule names {name} twice")
            edge_of[name] = edge
    faults += [f"{name} is in no pin group" for name in pins if name not in edge_of]
    usable = {}
    for name in edge_of:
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name} is missing")
        elif pin["fault"]:
            faults.append(f"{name} {pin['fault']}")
        elif not pin["placed"]:
            faults.append(f"{name} is not placed")
        else:
            usable[name] = pin

    for name, pin in usable.items():
        edge = edge_of[name]
        left, bottom, right, top = pin["box"]
        touched = [side for side, reached in (("west", left <= x0), ("east", right >= x1),
                                              ("south", bottom <= y0), ("north", top >= y1)) if reached]
        if touched != [edge]:
            where = f"the {' and '.join(touched)} edge" if touched else "no edge"
            faults.append(f"{name} is on {where}, needs the {edge} edge")
        if pin["layer"] != PIN_LAYERS[edge]:
            faults.append(f"{name} is on {pin['layer']}, needs {PIN_LAYERS[edge]}")

    for edge, names in PIN_EDGES.items():
        axis, relation = ("y", "above") if edge in ("west", "east") else ("x", "east of")
        previous = None
        for name in names:
            if name not in usable:
                continue
            if previous and usable[name][axis] <= usable[previous][axis]:
                faults.append(f"{name} at {axis} {usable[name][axis] / dbu:.3f} is not {relation} {previous} "
                              f"at {axis} {usable[previous][axis] / dbu:.3f}")
            previous = name

    for bit in range(128):
        inbound = usable.get(f"trc_in_data[{bit}]")
        outbound = usable.get(f"trc_out_data[{bit}]")
        if inbound and outbound and (inbound["y"] != outbound["y"] or inbound["layer"] != outbound["layer"]):
            faults.append(f"trc_out_data[{bit}] at y {outbound['y'] / dbu:.3f} on {outbound['layer']} is not level "
                          f"with trc_in_data[{bit}] at y {inbound['y'] / dbu:.3f} on {inbound['layer']}")

    macros = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") and component["placed"]:
            x, _, width, _ = component_box(component, masters)
            macros[plain(name)] = (x, x + width * dbu)
    for label, names, *sides in PIN_SPANS:
        bounds = []
        for pattern, side in sides:
            found = [span for name, span in macros.items() if re.match(pattern, name)]
            if len(found) != 1:
                faults.append(f"{label}: {len(found)} placed macros match {pattern}, needs one")
                break
            bounds.append(found[0][0] if side == "west" else found[0][1])
        else:
            for name in names:
                pin = usable.get(name)
                if pin and not bounds[0] <= pin["box"][0] < pin["box"][2] <= bounds[1]:
                    faults.append(f"{name} at x {pin['x'] / dbu:.3f} is outside {label} "
                                  f"(x {bounds[0] / dbu:.3f} to {bounds[1] / dbu:.3f})")
    return faults


def check_pins(report, designs, masters):
    parts = []
    earlier = None
    for label, design in designs:
        faults = pin_faults(design, masters)
        if faults and faults == earlier:
            parts.append(f"{label} DEF, the same {len(faults)} fault{'s' * (len(faults) > 1)}")
        elif faults:
            more = f"; and {len(faults) - PIN_FAULTS_SHOWN} more" if len(faults) > PIN_FAULTS_SHOWN else ""
            parts.append(f"{label} DEF, {len(faults)} fault{'s' * (len(faults) > 1)}: "
                         + "; ".join(faults[:PIN_FAULTS_SHOWN]) + more)
        earlier = faults
    total = sum(len(names) for names in PIN_EDGES.values())
    report.result("pin order", not parts, ". ".join(parts) if parts else
                  f"{total} signal pins of each DEF in the set order on their edges and layers, the through-bus "
                  f"level bit for bit, each group within its channel or column")


# Release 1.1's lane columns: every bank A macro mirrored with pins east, every bank B macro unmirrored
def check_bank_macros(report, blocks, masters):
    counts = defaultdict(int)
    wrong = []
    for name, component in blocks.items():
        if not component["placed"]:
            wrong.append(f"{plain(name)} unplaced")
            continue
        for pattern, orient, side in BANKS:
            if re.match(pattern, plain(name)):
                counts[pattern] += 1
                facing = pin_side(component, masters)
                if component["orient"] != orient or facing != side:
                    wrong.append(f"{plain(name)} {component['orient']} pins {facing}, needs {orient} pins {side}")
    for pattern, _, _ in BANKS:
        if counts[pattern] != 8:
            wrong.append(f"{counts[pattern]} macros match {pattern}, expected 8")
    report.result("macro orientation", not wrong,
                  "; ".join(wrong) if wrong else f"{sum(counts.values())} bank macros, A mirrored facing east, "
                  f"B unmirrored facing west")


# Long edge of a macro that holds its signal pins, west in R0
def pin_side(component, masters):
    master = masters[component["master"]]
    pins_west = sum(master["pin_x"]) / max(1, len(master["pin_x"])) < master["size"][0] / 2
    if component["orient"] in ("FN", "S"):
        pins_west = not pins_west
    return "west" if pins_west else "east"


# Compact outline: area limit, 2:1 shape, and the core of the settings at its margin
def check_compact_outline(report, design, core_box, settings):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    ratio = width / height
    margin = float(settings["core_margin"])
    wanted_core = (float(settings["core_width"]), float(settings["core_height"]))
    core = ((core_box[2] - core_box[0]) / dbu, (core_box[3] - core_box[1]) / dbu)
    margins = ((core_box[0] - x0) / dbu, (core_box[1] - y0) / dbu, (x1 - core_box[2]) / dbu,
               (y1 - core_box[3]) / dbu)
    faults = []
    if width * height > COMPACT_DIE_AREA:
        faults.append(f"die area over {COMPACT_DIE_AREA:.0f} um2")
    if not COMPACT_WIDTH_RATIO[0] <= ratio <= COMPACT_WIDTH_RATIO[1]:
        faults.append(f"width/height outside {COMPACT_WIDTH_RATIO[0]} to {COMPACT_WIDTH_RATIO[1]}")
    if any(abs(found - wanted) > 0.5 / dbu for found, wanted in zip(core, wanted_core)):
        faults.append(f"rows span {core[0]:.3f} x {core[1]:.3f} um, settings give {wanted_core[0]:.3f} x "
                      f"{wanted_core[1]:.3f} um")
    if any(abs(found - margin) > 0.5 / dbu for found in margins):
        faults.append("core margins of " + " ".join(f"{found:.3f}" for found in margins) + f" um, settings give "
                      f"{margin:.3f}")
    detail = f"die {width:.3f} x {height:.3f} um ({width * height:.0f} um2, limit {COMPACT_DIE_AREA:.0f}), " \
             f"width/height {ratio:.3f} (limits {COMPACT_WIDTH_RATIO[0]} to {COMPACT_WIDTH_RATIO[1]}), core " \
             f"{core[0]:.3f} x {core[1]:.3f} um at a {margin:.2f} um margin"
    report.result("outline", not faults, detail + (": " + "; ".join(faults) if faults else ""))


# Compact macro band: upright or mirrored macros only, and every pin edge facing a free channel
def check_compact_macros(report, blocks, core_box, masters, settings, dbu):
    wrong = []
    counts = defaultdict(int)
    for name, component in blocks.items():
        counts[component["master"]] += 1
        if not component["placed"]:
            wrong.append(f"{plain(name)} unplaced")
        elif component["orient"] not in COMPACT_ORIENTATIONS:
            wrong.append(f"{plain(name)} {component['orient']}, needs N or FN")
    for master, wanted in COMPACT_MACROS.items():
        if counts[master] != wanted:
            wrong.append(f"{counts[master]} {master} macros, expected {wanted}")
    for master in sorted(set(counts) - set(COMPACT_MACROS)):
        wrong.append(f"{counts[master]} {master} macros, expected none")
    mix = ", ".join(f"{wanted} {master}" for master, wanted in COMPACT_MACROS.items())
    report.result("macro orientation", not wrong,
                  "; ".join(wrong) if wrong else f"{len(blocks)} macros ({mix}), each N or FN")

    # Boxes in dbu
    boxes = {}
    placed = {}
    for name, component in blocks.items():
        if component["placed"]:
            x, y, width, height = component_box(component, masters)
            boxes[plain(name)] = (x, y, x + round(width * dbu), y + round(height * dbu))
            placed[plain(name)] = component

    # Columns of macros that share an x span
    columns = []
    for name in sorted(boxes, key=lambda name: boxes[name][0]):
        left, _, right, _ = boxes[name]
        if columns and left < columns[-1]["right"]:
            columns[-1]["right"] = max(columns[-1]["right"], right)
            columns[-1]["names"].append(name)
        else:
            columns.append({"right": right, "names": [name]})
    column_of = {name: index for index, column in enumerate(columns) for name in column["names"]}

    # Free strip in front of each pin edge, over the macro's height, up to a macro or the core's edge
    halo = float(settings["macro_halo"])
    least = 2 * halo + CHANNEL_ROWS
    faults = []
    faces = set()
    gaps = set()
    narrowest = None
    facing = {}
    for name, (left, bottom, right, top) in boxes.items():
        component = placed[name]
        if component["orient"] not in ("N", "S", "FN", "FS"):
            faults.append(f"{name} {component['orient']} has its pin edge north or south")
            continue
        side = pin_side(component, masters)
        front = right if side == "east" else left
        free = core_box[2] - front if side == "east" else front - core_box[0]
        blocker = f"the core's {side} edge"
        for other, (other_left, other_bottom, other_right, other_top) in boxes.items():
            if other == name or other_bottom >= top or other_top <= bottom:
                continue
            if side == "east" and other_right > front:
                distance = max(0, other_left - front)
            elif side == "west" and other_left < front:
                distance = max(0, front - other_right)
            else:
                continue
            if distance < free:
                free, blocker = distance, other
        faces.add((column_of[name], side))
        facing[name] = (side, free)
        gaps.add((front, front + free) if side == "east" else (front - free, front))
        if narrowest is None or free < narrowest[0]:
            narrowest = (free, name)
        if free < least * dbu:
            faults.append(f"{name} {component['orient']} pins {side}, {free / dbu:.3f} um free up to {blocker}")
    detail = f"{len(boxes)} macros in {len(columns)} columns, {len(faces)} pin edges facing {len(gaps)} gaps, " \
             f"each at least {least:.2f} um wide (halos of {halo:.2f} um each side and {CHANNEL_ROWS:.1f} um " \
             f"of rows)"
    if narrowest:
        detail += f", the least {narrowest[0] / dbu:.3f} um in front of {narrowest[1]}"

    # Counts and channel widths, ahead of the faces' own faults
    band = []
    for found, wanted, label in ((len(columns), COMPACT_COLUMNS, "columns"), (len(faces), COMPACT_FACES, "pin edges"),
                                 (len(gaps), COMPACT_GAPS, "gaps")):
        if found != wanted:
            band.append(f"{found} {label}, needs {wanted}")
    widths = []
    for channel, wanted, *sides in COMPACT_CHANNELS:
        fronts = []
        for pattern, side in zip(sides, ("east", "west")):
            macros = [name for name in boxes if re.match(pattern, name)]
            if not macros:
                band.append(f"channel {channel}: no placed macro matches {pattern}")
            for name in macros:
                if name not in facing or facing[name][0] != side:
                    band.append(f"channel {channel}: {name} does not face it")
                else:
                    fronts.append(facing[name][1] / dbu)
        if not fronts:
            continue
        width = min(fronts)
        widths.append(f"{channel} {width:.3f}")
        if abs(width - wanted) > CHANNEL_TOLERANCE + 1e-9:
            band.append(f"channel {channel} {width:.3f} um wide, needs {wanted:.3f} +/- {CHANNEL_TOLERANCE} um")
    detail += f"; channels {', '.join(widths)} um, each within {CHANNEL_TOLERANCE} um of its width"
    faults = band + faults
    report.result("macro faces", bool(boxes) and not faults, detail + (": " + "; ".join(faults) if faults else ""))


def row_height(masters):
    for master in masters.values():
        if master["class"] == "CORE" and "size" in master:
            return master["size"][1]
    return 0.27


def core_bounds(design, masters):
    rows = design["rows"]
    if not rows:
        return design["die"]
    height = row_height(masters) * design["dbu"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + height)


# Scan chains, traced through the stitched design's nets
def check_scan(report, design, masters, unchained=()):
    pin_nets = {}
    net_loads = defaultdict(list)
    net_driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_nets.setdefault(plain(pin), []).append(net)
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, "INPUT")
            pin_nets.setdefault((instance, pin), []).append(net)
            if direction == "OUTPUT":
                net_driver[net] = (instance, pin)
            else:
                net_loads[net].append((instance, pin))
    port_of_net = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_of_net[net].append(plain(pin))

    def net_of(instance, pin):
        nets = pin_nets.get((instance, pin), [])
        return nets[0] if nets else None

    def repeater(instance):
        master = design["components"][instance]["master"]
        if re.match(r"(BUF|HB)", master):
            return 0
        if re.match(r"(INV|CKINVDC)", master):
            return 1
        return None

    def follow(net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversions."""
        inputs, ports, seen, stack = [], [], set(), [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [(port, inversions) for port in port_of_net.get(current, [])]
            for instance, pin in net_loads[current]:
                if pin == "SI":
                    inputs.append((instance, inversions))
                elif repeater(instance) is not None:
                    output = net_of(instance, "Y")
                    if output:
                        stack.append((output, inversions + repeater(instance)))
        return inputs, ports

    clock_cache = {}

    def clock_root(net):
        start = net
        for _ in range(64):
            if net is None:
                break
            if net in clock_cache:
                clock_cache[start] = clock_cache[net]
                return clock_cache[net]
            ports = port_of_net.get(net)
            if ports:
                clock_cache[start] = ports[0]
                return ports[0]
            driver = net_driver.get(net)
            if driver is None:
                break
            instance = driver[0]
            master = masters[design["components"][instance]["master"]]
            if design["components"][instance]["master"].startswith("ICG"):
                net = net_of(instance, "CLK")
                continue
            inputs = [pin for pin, direction in master["pins"].items()
                      if direction == "INPUT" and pin not in ("VDD", "VSS")]
            if len(inputs) != 1:
                break
            net = net_of(instance, inputs[0])
        clock_cache[start] = None
        return None

    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("SDF")}
    plain_flops = [plain(name) for name, component in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", component["master"])]
    on_chain = {}
    problems = []
    lengths = []
    for chain in range(CHAINS):
        wanted = "pclk" if chain == CHAINS - 1 else "clk_core"
        nets = pin_nets.get(f"scan_in[{chain}]")
        if not nets:
            problems.append(f"scan_in[{chain}] is not connected")
            lengths.append(0)
            continue
        net = nets[0]
        length = 0
        last = None
        while True:
            inputs, ports = follow(net)
            if len(inputs) > 1:
                problems.append(f"chain {chain} forks after {plain(last or 'scan_in')} into "
                                f"{', '.join(plain(name) for name, _ in inputs[:3])}")
                break
            scan_ports = [(port, inversions) for port, inversions in ports if port == f"scan_out[{chain}]"]
            if any(inversions % 2 for _, inversions in inputs + scan_ports):
                problems.append(f"chain {chain} inverts between {plain(last or 'scan_in')} and the next stage")
                break
            if not inputs:
                if not scan_ports:
                    problems.append(f"chain {chain} stops at {plain(last or 'scan_in')} without reaching "
                                    f"scan_out[{chain}]")
                elif last and "first_stage" in last:
                    problems.append(f"chain {chain} ends on the synchronizer stage {plain(last)}")
                break
            flop = inputs[0][0]
            if flop not in flops:
                problems.append(f"chain {chain} enters {plain(flop)}, which is not a scan flop")
                break
            if flop in on_chain:
                problems.append(f"{plain(flop)} is on chain {on_chain[flop]} and chain {chain}")
                break
            on_chain[flop] = chain
            root = clock_root(net_of(flop, "CLK"))
            if root != wanted:
                problems.append(f"chain {chain} holds {plain(flop)} clocked from {root}, not {wanted}")
            length += 1
            last = flop
            net = net_of(flop, "QN")
            if net is None:
                problems.append(f"QN of {plain(flop)} is not connected")
                break
        lengths.append(length)
    missing = [plain(name) for name in flops if name not in on_chain
               and not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in unchained)]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:3])}")
    core_lengths = lengths[:CHAINS - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk_core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    spare = sum(1 for name in flops if name not in on_chain) - len(missing)
    report.result("scan chains", not problems and len(flops) > 0,
                  f"{len(flops)} scan flops, chain lengths {' '.join(str(length) for length in lengths)}"
                  + (f", {spare} spare flops off the chains" if spare else "")
                  + (": " + "; ".join(problems[:10]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed DEF, after the scan stitch with --scan")
    parser.add_argument("--lef", required=True, action="append", help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings, later files overriding earlier ones")
    parser.add_argument("--scan", action="store_true", help="trace the scan chains in the placed DEF")
    parser.add_argument("--unchained", action="append", default=[],
                        help="scan flops allowed off the chains, by name pattern (spare cells)")
    args = parser.parse_args()
    for path in [args.floorplan, args.placed] + args.lef + args.settings:
        if not os.path.isfile(path):
            sys.exit(f"FAIL {path}: missing")

    masters = read_lefs(args.lef)
    settings = read_settings(args.settings)
    floorplan = read_def(args.floorplan)
    design = read_def(args.placed)
    unknown = {component["master"] for found in (floorplan, design)
               for component in found["components"].values()} - set(masters)
    if unknown:
        sys.exit(f"FAIL lef: no view of {', '.join(sorted(unknown)[:5])}")

    report = Report()
    check_floorplan(report, design, floorplan, masters, settings)
    if args.scan:
        check_scan(report, design, masters, args.unchained)
    if report.failures:
        print(f"floorplan check: {report.failures} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
