#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = 7
CHAINS = 8

# Edge of every port group, by name pattern
PIN_SIDES = [
    (r"adc_.*|clk_core|rst_core_n", "south"),
    (r"test_mode|scan_en|scan_in\[\d+\]", "south"),
    (r"corr_.*|scan_out\[\d+\]", "north"),
    (r"trc_in_.*|apb_.*|pclk|presetn", "west"),
    (r"trc_out_.*", "east"),
]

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
        entry = {"placed": False}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = True
                entry["x"] = int(words[index + 2])
                entry["y"] = int(words[index + 3])
        design["pins"][name] = entry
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


# Settings of the flow, read by Tcl itself
def read_settings(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "foreach name {utilization aspect signal_layers clock_layers macro_halo} " \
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
        target = float(settings["utilization"])
        report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                      f"cells {cells:.0f} + macros {macros:.0f} um2 over a core of {right - left:.2f} x "
                      f"{top - bottom:.2f} um ({core:.0f} um2) = {100 * utilization:.1f}%, target "
                      f"{100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")

    # Outline
    aspect = (y1 - y0) / (x1 - x0)
    target = float(settings["aspect"])
    report.result("aspect", abs(aspect - target) <= ASPECT_TOLERANCE * target,
                  f"die {(x1 - x0) / dbu:.2f} x {(y1 - y0) / dbu:.2f} um, height/width {aspect:.3f}, target {target}")

    # Macros: orientation, pin side, inside the core, halo free of cells
    core_box = core_bounds(design, masters)
    halo = float(settings["macro_halo"]) * dbu
    blocks = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    counts = defaultdict(int)
    wrong = []
    for name, component in blocks.items():
        if not component["placed"]:
            wrong.append(f"{plain(name)} unplaced")
            continue
        for pattern, orient, side in BANKS:
            if re.match(pattern, plain(name)):
                counts[pattern] += 1
                master = masters[component["master"]]
                pins_west = sum(master["pin_x"]) / max(1, len(master["pin_x"])) < master["size"][0] / 2
                if component["orient"] in ("FN", "S"):
                    pins_west = not pins_west
                facing = "west" if pins_west else "east"
                if component["orient"] != orient or facing != side:
                    wrong.append(f"{plain(name)} {component['orient']} pins {facing}, needs {orient} pins {side}")
    for pattern, _, _ in BANKS:
        if counts[pattern] != 8:
            wrong.append(f"{counts[pattern]} macros match {pattern}, expected 8")
    report.result("macro orientation", not wrong,
                  "; ".join(wrong) if wrong else f"{sum(counts.values())} bank macros, A mirrored facing east, "
                  f"B unmirrored facing west")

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

    # Pins
    misplaced = []
    checked = 0
    for name, pin in design["pins"].items():
        for pattern, side in PIN_SIDES:
            if not re.fullmatch(pattern, plain(name)):
                continue
            checked += 1
            if not pin["placed"]:
                misplaced.append(f"{plain(name)} unplaced")
                break
            distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
            found = min(distances, key=distances.get)
            if found != side:
                misplaced.append(f"{plain(name)} on the {found} edge, needs {side}")
            break
    report.result("pin sides", checked == len(design["pins"]) and not misplaced,
                  f"{checked} of {len(design['pins'])} pins have a rule" +
                  (": " + "; ".join(misplaced[:10]) if misplaced else ", each on its edge"))

    # corr_data lane k above lane k's column, between its bank A and bank B macros
    lanes = defaultdict(list)
    for name, component in blocks.items():
        match = re.match(r"u_coef(\d)/", plain(name))
        if match and component["placed"]:
            x, _, width, _ = component_box(component, masters)
            lanes[int(match.group(1))] += [x, x + width * dbu]
    astray = []
    for name, pin in design["pins"].items():
        match = re.fullmatch(r"corr_data\[(\d+)\]", plain(name))
        if not match or not pin["placed"]:
            continue
        lane = int(match.group(1)) // 16
        if lane not in lanes or not min(lanes[lane]) <= pin["x"] <= max(lanes[lane]):
            astray.append(f"{plain(name)} at x {pin['x'] / dbu:.2f}")
    report.result("corr_data lanes", len(lanes) == 4 and not astray,
                  f"{len(lanes)} lane columns" + (": " + "; ".join(astray[:10]) if astray else
                                                  ", each lane's 16 bits above its column"))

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
def check_scan(report, design, masters):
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
    missing = [plain(name) for name in flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:3])}")
    core_lengths = lengths[:CHAINS - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk_core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    report.result("scan chains", not problems and len(flops) > 0,
                  f"{len(flops)} scan flops, chain lengths {' '.join(str(length) for length in lengths)}"
                  + (": " + "; ".join(problems[:10]) if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed DEF, after the scan stitch with --scan")
    parser.add_argument("--lef", required=True, action="append", help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, action="append",
                        help="the flow's settings, later files overriding earlier ones")
    parser.add_argument("--scan", action="store_true", help="trace the scan chains in the placed DEF")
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
        check_scan(report, design, masters)
    if report.failures:
        print(f"floorplan check: {report.failures} failed")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
