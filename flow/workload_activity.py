#!/usr/bin/env python3
"""Switching activity of the RTL over the workload's window: workload_activity.py DESIGN_JSON OUT_DIR --sim CMD"""
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
FIELDS = ("T0", "T1", "TX", "TC")


def fail(text):
    print(f"workload activity: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, levels):
    """Returns the timescale in ps, the duration in ticks and {signal: (T0, T1, TX, TC)} below the first levels."""
    try:
        return parse_saif(path, TOKEN.findall(Path(path).read_text()), levels)
    except IndexError:
        fail(f"{path} ends early")


def parse_saif(path, tokens, levels):
    if not tokens or tokens[0] != "(" or tokens[1] != "SAIFILE":
        fail(f"{path} is not SAIF")
    timescale = duration = None
    signals = {}
    scopes = []
    position = 2
    depth = 1

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: '{token}' expected at token {position}, found '{tokens[position]}'")
        position += 1

    while depth:
        token = tokens[position]
        position += 1
        if token == ")":
            depth -= 1
            if scopes and depth == scopes[-1][1]:
                scopes.pop()
            continue
        if token != "(":
            fail(f"{path}: unexpected '{token}' at token {position}")
        keyword = tokens[position]
        position += 1
        depth += 1
        if keyword == "TIMESCALE":
            number, unit = tokens[position], tokens[position + 1]
            if unit not in UNITS:
                match = re.fullmatch(r"(\d+)([a-z]+)", number)
                if not match:
                    fail(f"{path}: timescale '{number} {unit}' unread")
                number, unit = match.groups()
            else:
                position += 1
            timescale = float(number) * UNITS[unit]
            position += 1
            expect(")")
            depth -= 1
        elif keyword == "DURATION":
            duration = int(tokens[position])
            position += 1
            expect(")")
            depth -= 1
        elif keyword == "INSTANCE":
            names = []
            while tokens[position] not in ("(", ")"):
                names.append(tokens[position])
                position += 1
            if not names:
                fail(f"{path}: instance without a name at token {position}")
            scopes.append((unescape(names[-1].strip('"')), depth - 1))
        elif keyword in ("NET", "PORT"):
            while tokens[position] == "(":
                position += 1
                name = unescape(tokens[position])
                position += 1
                values = dict.fromkeys(FIELDS, 0)
                while tokens[position] == "(":
                    field, value = tokens[position + 1], tokens[position + 2]
                    if tokens[position + 3] != ")":
                        fail(f"{path}: field {field} of {name} unread")
                    if field in values:
                        values[field] = int(value)
                    position += 4
                expect(")")
                path_name = "/".join([scope for scope, _ in scopes[levels:]] + [name])
                signals[path_name] = tuple(values[field] for field in FIELDS)
            expect(")")
            depth -= 1
        else:
            # Header entries such as SAIFVERSION or DESIGN
            while tokens[position] != ")":
                if tokens[position] == "(":
                    fail(f"{path}: nested entry in {keyword}")
                position += 1
            position += 1
            depth -= 1
    if timescale is None or duration is None:
        fail(f"{path} has no TIMESCALE or DURATION")
    if len(scopes) or position != len(tokens):
        fail(f"{path} ends early or carries text after its end")
    return timescale, duration, signals


def figures(log):
    text = Path(log).read_text()
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        fail(f"the workload run did not pass, see {log}")
    return {match[0]: match[1] for match in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--sim", required=True, help="command: CMD SAIF FROM TIMESCALE SCOPE TOP FILES_AND_PLUSARGS...")
    parser.add_argument("--run", default="test=workload", help="plusargs of the bench run, without the +")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros and kit cells")
    parser.add_argument("--from-figure", default="workload_start_ns")
    parser.add_argument("--to-figure", default="workload_end_ns")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    wanted = {"+" + word for word in args.run.split()}
    runs = [entry.split() for entry in bench["plusargs"] if wanted <= set(entry.split())]
    if len(runs) != 1:
        fail(f"{len(runs)} bench runs match '{args.run}'")
    timescale = bench.get("timescale", "1ns/1ps")
    match = re.fullmatch(r"\s*(\d+)\s*([a-z]+)\s*/\s*(\d+)\s*([a-z]+)\s*", timescale)
    if not match or match[2] not in UNITS or match[4] not in UNITS:
        fail(f"bench timescale '{timescale}' unread")
    tick_ps = float(match[3]) * UNITS[match[4]]
    period_ns = design["clocks"][0]["period_ns"]

    # The bench gets the first clock's period last, as the sign-off runs it.
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    sources = includes + design["files"] + bench["files"] + args.models + runs[0] + [f"+period_ns={period_ns}"]
    scope = f"{bench['top']}.dut"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def start(name, from_ticks):
        log = open(out / f"{name}.log", "w")
        command = shlex.split(args.sim) + [str(out / f"{name}.saif"), str(from_ticks), timescale, scope, bench["top"]]
        (out / f"{name}.cmd").write_text(shlex.join(command + sources) + "\n")
        return subprocess.Popen(command + sources, stdout=log, stderr=subprocess.STDOUT)

    def finish(name, process):
        if process.wait() != 0:
            fail(f"the {name} run ended with {process.returncode}, see {out / name}.log")
        return figures(out / f"{name}.log")

    # Whole run first, for the window
    whole = finish("whole", start("whole", 0))
    try:
        window_ns = (int(whole[args.from_figure]), int(whole[args.to_figure]))
    except (KeyError, ValueError):
        fail(f"the run printed no whole {args.from_figure} and {args.to_figure}")
    if window_ns[1] <= window_ns[0]:
        fail(f"empty window {window_ns[0]} to {window_ns[1]} ns")
    window_ticks = [round(edge * 1000.0 / tick_ps) for edge in window_ns]

    # Activity from each end of the window to the end of the run. The difference is the window's own, without
    # the bench's checks after the traffic.
    processes = {name: start(name, ticks) for name, ticks in zip(("from_start", "from_end"), window_ticks)}
    for name, process in processes.items():
        if finish(name, process) != whole:
            fail(f"the {name} run printed other figures than the whole run")
    levels = len(scope.split("."))
    early_scale, early_duration, early = read_saif(out / "from_start.saif", levels)
    late_scale, late_duration, late = read_saif(out / "from_end.saif", levels)
    if early_scale != tick_ps or late_scale != tick_ps:
        fail(f"SAIF timescale {early_scale} and {late_scale} ps, the bench's tick is {tick_ps} ps")
    window = early_duration - late_duration
    if window != window_ticks[1] - window_ticks[0]:
        fail(f"the SAIF durations differ by {window} ticks, the window is {window_ticks[1] - window_ticks[0]}")
    if set(early) != set(late):
        fail("the two SAIF files name different signals")

    rows = []
    for name, counts in early.items():
        difference = [a - b for a, b in zip(counts, late[name])]
        if min(difference) < 0:
            fail(f"{name} has fewer counts over the longer span")
        low, high, _, toggles = difference
        rows.append(f"{name}\t{toggles}\t{high * tick_ps:.0f}\t{low * tick_ps:.0f}")
    table = out / "activity.tsv"
    with open(table, "w") as handle:
        handle.write(f"# workload {args.run}, window {window_ns[0]} to {window_ns[1]} ns\n")
        handle.write(f"# window_ps {window_ns[0] * 1000} {window_ns[1] * 1000}\n")
        handle.write(f"# clock {design['clocks'][0]['port']} {period_ns * 1000.0:.3f}\n")
        handle.write("signal\ttoggles\thigh_ps\tlow_ps\n")
        handle.write("\n".join(sorted(rows)) + "\n")
    print(f"workload activity: {len(rows)} signals over {window_ns[0]} to {window_ns[1]} ns, "
          f"clock period {period_ns} ns, in {table}")


if __name__ == "__main__":
    main()
