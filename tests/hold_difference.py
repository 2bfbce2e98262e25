#!/usr/bin/env python3
"""Sign-off's hold slack against the flow's at the same endpoints: hold_difference.py HOLD.rpt FLOW_SLACKS | --endpoints HOLD.rpt"""
import re
import sys


def signoff_paths(report):
    paths = []
    endpoint = None
    for line in open(report):
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            endpoint = match.group(1)
        match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if endpoint is None:
                sys.exit(f"hold difference: slack without an endpoint in {report}")
            paths.append((endpoint, float(match.group(1)) * 1000.0))
            endpoint = None
    if not paths:
        sys.exit(f"hold difference: no paths in {report}")
    return paths


def data_pin(endpoint, report):
    # The report names the register; its data pin is the one the path ends on.
    pins = set()
    for block in open(report).read().split("Startpoint:")[1:]:
        match = re.search(r"Endpoint: (\S+)", block)
        if match and match.group(1) == endpoint:
            arrival = block.split("data arrival time")[0]
            ends = re.findall(r"[\^v] (\S+) \(", arrival)
            if ends:
                pins.add(ends[-1])
    return sorted(pins)


if len(sys.argv) == 3 and sys.argv[1] == "--endpoints":
    for endpoint, _ in signoff_paths(sys.argv[2]):
        for pin in data_pin(endpoint, sys.argv[2]):
            print(pin)
    sys.exit(0)
if len(sys.argv) != 3:
    sys.exit(__doc__)

flow = {}
for line in open(sys.argv[2]):
    fields = line.split()
    if len(fields) != 2:
        sys.exit(f"hold difference: unparsed line {line!r}")
    flow[fields[0]] = float(fields[1])
differences = []
for endpoint, slack in signoff_paths(sys.argv[1]):
    pins = data_pin(endpoint, sys.argv[1])
    if len(pins) != 1 or pins[0] not in flow:
        sys.exit(f"hold difference: no flow slack for {endpoint}")
    differences.append(flow[pins[0]] - slack)
    print(f"{pins[0]:60s} sign-off {slack:7.2f} ps  flow {flow[pins[0]]:7.2f} ps  flow - sign-off {differences[-1]:+6.2f}")
print(f"{len(differences)} endpoints: flow - sign-off from {min(differences):+.2f} to {max(differences):+.2f} ps, "
      f"mean {sum(differences) / len(differences):+.2f}")
