#!/usr/bin/env python3
"""Route check of a build after the GDS: router DRC, unrouted nets and slack at both corners of the routed ECO."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")

# Pending keys that excuse a failure of each kind
DRC_KEY = "route_drc"
NETS_KEY = "route_nets"
SLACK_KEY = "flow_slack"


class Unreadable(Exception):
    pass


def read(path):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    return path.read_text()


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def drc_report(path):
    """Violations in the final DRC report, which is empty when there are none."""
    text = read(path)
    if not text.strip():
        return 0
    count = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if count == 0:
        raise Unreadable(f"{path} holds no violation entries and is not empty")
    return count


def detail_route_log(path):
    """Violations after the last iteration of the last detailed routing."""
    text = read(path)
    if "Complete detail routing" not in text:
        raise Unreadable(f"{path} does not show detailed routing completed")
    counts = re.findall(r"Number of violations = (\d+)", text)
    if not counts:
        raise Unreadable(f"{path} has no violation count")
    return int(counts[-1])


def net_report(path):
    """Checked and unrouted signal nets, from the router's check of the final database."""
    text = read(path)
    match = re.search(r"^nets checked (\d+), unrouted (\d+)$", text, re.MULTILINE)
    if not match or int(match.group(1)) == 0:
        raise Unreadable(f"{path} has no count of checked nets")
    names = re.findall(r"^unrouted (\S+)", text, re.MULTILINE)
    if len(names) != int(match.group(2)):
        raise Unreadable(f"{path} lists {len(names)} unrouted nets and counts {match.group(2)}")
    return names


def corner_slack(path):
    """Setup and hold WNS of each corner, in ps, from a stage's corner report ("STAGE CORNER: WNS ...")."""
    number = r"(-?\d+(?:\.\d+)?)"
    pattern = re.compile(rf"^\w+ (\w+): WNS {number} ps, TNS {number} ps, hold WNS {number} ps, hold TNS {number} ps$")
    slack = {}
    for line in read(path).splitlines():
        match = pattern.match(line)
        if match:
            slack[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    missing = [corner for corner in CORNERS if corner not in slack]
    if missing:
        raise Unreadable(f"{path} has no figures for {', '.join(missing)}")
    return slack


def check(build, pending, route_log="logs/eco.log", corners="reports/eco.corners.txt"):
    results = []

    def verdict(name, ok, text, key):
        if ok:
            results.append(("PASS", name, text))
        elif key in pending:
            results.append(("PENDING", name, f"{text} (listed in the pending list as {key})"))
        else:
            results.append(("FAIL", name, f"{text} (not listed; the pending key would be {key})"))

    steps = [
        ("drc", lambda: drc_report(build / "reports/final.drc.rpt"), DRC_KEY),
        ("drc-log", lambda: detail_route_log(build / route_log), DRC_KEY),
        ("nets", lambda: net_report(build / "reports/final.nets.txt"), NETS_KEY),
        ("slack", lambda: corner_slack(build / corners), SLACK_KEY),
    ]
    for name, read_figure, key in steps:
        try:
            figure = read_figure()
        except Unreadable as error:
            results.append(("FAIL", name, str(error)))
            continue
        if name == "drc":
            verdict(name, figure == 0, f"{figure} violations in the final DRC report", key)
        elif name == "drc-log":
            verdict(name, figure == 0, f"{figure} violations after the last detailed-route iteration", key)
        elif name == "nets":
            shown = ", ".join(figure[:5]) + (" ..." if len(figure) > 5 else "")
            verdict(name, not figure, f"{len(figure)} unrouted signal nets" + (f": {shown}" if figure else ""), key)
        else:
            for corner in CORNERS:
                setup, hold = figure[corner]
                verdict(f"slack {corner} setup", setup >= 0, f"WNS {setup:.1f} ps", key)
                verdict(f"slack {corner} hold", hold >= 0, f"hold WNS {hold:.1f} ps", key)

    for state, name, text in results:
        print(f"{state} {name}: {text}")
    return all(state != "FAIL" for state, _, _ in results)


# Cases with their expected failures
# Each case is a small build folder under tests/cases that must fail on exactly the stated line.
SELF_TESTS = [
    ("route_hold_ff", r"^FAIL slack FF hold: hold WNS -3\.2 ps"),
    ("route_drc_left", r"^FAIL drc-log: 2 violations"),
    ("route_unparsed", r"^FAIL slack: .* has no figures for FF"),
]


def self_test():
    cases = Path(__file__).resolve().parent / "cases"
    passed = failed = 0
    for case, pattern in SELF_TESTS:
        folder = cases / case
        command = [sys.executable, __file__, str(folder), "--pending", "/dev/null"]
        run = subprocess.run(command, capture_output=True, text=True)
        failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
        if run.returncode != 0 and len(failures) == 1 and re.search(pattern, failures[0]):
            passed += 1
            print(f"PASS {case} (failed as expected: {failures[0]})")
        else:
            failed += 1
            print(f"FAIL {case} (exit {run.returncode}, expected one failure matching '{pattern}')")
            print(run.stdout, end="")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", type=Path, help="build folder, such as build/jcr")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--self-test", action="store_true", help="run the checker on its cases")
    parser.add_argument("--route-log", default="logs/eco.log", help="log of the last routing, in the build folder")
    parser.add_argument("--corners", default="reports/eco.corners.txt",
                        help="slack at both corners after the last routing, in the build folder")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if args.build is None:
        parser.error("a build folder is needed")
    try:
        pending = pending_keys(args.pending)
    except Unreadable as error:
        print(f"FAIL pending: {error}")
        return 1
    return 0 if check(args.build, pending, args.route_log, args.corners) else 1


if __name__ == "__main__":
    sys.exit(main())
