#!/usr/bin/env python3
"""Compare the port arcs of the timing model with those of the routed netlist at one corner.

Both files come from tests/check_timing_model.tcl. A figure more than 3 ps and 2% apart is listed. It fails
when the model is the optimistic side (a smaller setup or hold requirement, a shorter late or a longer early
clock-to-output), because the chip would then be timed short; a model on the safe side is listed only.
Exit 0 when nothing fails, 1 when a figure fails or an arc is missing on one side, 2 when a file can't be read.
"""
import argparse
import sys

ABSOLUTE_PS = 3.0
RELATIVE = 0.02

# Sign of (model - netlist) that leaves the chip timed short
OPTIMISTIC = {
    "setup": -1,
    "hold": -1,
    "clock_to_output_max": -1,
    "clock_to_output_min": +1,
    "combinational": -1,
}

QUANTITIES = {
    "setup": "input setup",
    "hold": "input hold",
    "clock_to_output_max": "clock to output, late",
    "clock_to_output_min": "clock to output, early",
    "combinational": "input to output",
}


class Unreadable(Exception):
    pass


def read_arcs(path):
    values = {}
    ports = {}
    header = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] in ("side", "corner") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "value" and len(words) == 5 and words[2] in QUANTITIES:
                values[(words[1], words[2], words[3])] = float(words[4])
            elif words[0] == "port" and len(words) == 5 and words[3] in QUANTITIES and words[4] in ("0", "1"):
                ports[(words[1], words[2].strip("{}"), words[3])] = words[4] == "1"
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: can't read '{line}'")
    if set(header) != {"side", "corner"} or not values or not ports:
        raise Unreadable(f"{path}: no side, corner, figures or ports")
    return header, values, ports


def limit_for(reference):
    return max(ABSOLUTE_PS, RELATIVE * abs(reference))


def compare(netlist_path, model_path):
    netlist_header, netlist_values, netlist_ports = read_arcs(netlist_path)
    model_header, model_values, model_ports = read_arcs(model_path)
    if netlist_header["side"] != "netlist" or model_header["side"] != "model":
        raise Unreadable("the first file must be the netlist's arcs and the second the model's")
    if netlist_header["corner"] != model_header["corner"]:
        raise Unreadable(f"corners differ: {netlist_header['corner']} and {model_header['corner']}")
    corner = netlist_header["corner"]

    problems = []
    listed = []
    print(f"Port arcs at {corner}: routed netlist {netlist_path}, model {model_path}")
    print(f"{'group':<11} {'figure':<24} {'clock':<9} {'netlist':>9} {'model':>9} {'apart':>8} {'limit':>6}")
    for key in sorted(set(netlist_values) | set(model_values)):
        group, quantity, clock = key
        label = f"{group:<11} {QUANTITIES[quantity]:<24} {clock:<9}"
        if key not in model_values:
            print(f"{label} {netlist_values[key]:9.1f} {'-':>9}  missing from the model")
            problems.append(f"{group} {QUANTITIES[quantity]} on {clock}: missing from the model")
            continue
        if key not in netlist_values:
            print(f"{label} {'-':>9} {model_values[key]:9.1f}  only in the model")
            problems.append(f"{group} {QUANTITIES[quantity]} on {clock}: only in the model")
            continue
        reference = netlist_values[key]
        apart = model_values[key] - reference
        limit = limit_for(reference)
        verdict = ""
        if abs(apart) > limit:
            optimistic = apart * OPTIMISTIC[quantity] > 0
            verdict = "  DIFFERS, model optimistic" if optimistic else "  DIFFERS, model on the safe side"
            text = f"{group} {QUANTITIES[quantity]} on {clock}: {apart:+.1f} ps beyond {limit:.1f} ps"
            if optimistic:
                problems.append(text)
            else:
                listed.append(text)
        print(f"{label} {reference:9.1f} {model_values[key]:9.1f} {apart:+8.1f} {limit:6.1f}{verdict}")

    # Each port must have the same kinds of arcs on both sides, so that no arc hides behind a group's worst.
    for key in sorted(set(netlist_ports) | set(model_ports)):
        group, port, quantity = key
        if key not in netlist_ports or key not in model_ports:
            side = "netlist" if key not in netlist_ports else "model"
            problems.append(f"{port} ({group}) is not a port of the {side}")
        elif netlist_ports[key] and not model_ports[key]:
            problems.append(f"{port} ({group}): {QUANTITIES[quantity]} arc missing from the model")
        elif model_ports[key] and not netlist_ports[key]:
            problems.append(f"{port} ({group}): {QUANTITIES[quantity]} arc only in the model")
    return problems, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="arcs written with SIDE=netlist")
    parser.add_argument("model", help="arcs written with SIDE=model")
    args = parser.parse_args()
    try:
        problems, listed = compare(args.netlist, args.model)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2
    for text in listed:
        print(f"LISTED: {text} (the model is the safer)")
    for problem in problems[:40]:
        print(f"FAIL: {problem}")
    if len(problems) > 40:
        print(f"FAIL: and {len(problems) - 40} more")
    print(f"timing model check: {'FAIL' if problems else 'PASS'} ({len(problems)} failing, {len(listed)} listed "
          f"on the safe side)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
