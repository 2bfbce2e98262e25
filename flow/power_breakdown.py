#!/usr/bin/env python3
"""Power of a per-instance table summed by unit and by cell kind: power_breakdown.py INSTANCES.tsv [--macro-mw NAME=MW ...]"""
import argparse
import collections
import csv
import re
import sys

KINDS = [
    ("macro", lambda name, cell: cell.startswith("fakeram")),
    ("clock gate", lambda name, cell: cell.startswith("ICG")),
    ("clock buffer", lambda name, cell: name.split("/")[-1].startswith("clkbuf")),
    ("register", lambda name, cell: re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell) is not None),
    ("hold buffer", lambda name, cell: name.split("/")[-1].startswith("hold")),
    ("repair buffer", lambda name, cell: re.match(r"(rebuffer|split|wire|max_length|input|output|load)\d",
                                                  name.split("/")[-1]) is not None),
    ("spare", lambda name, cell: name.split("/")[-1].startswith("spare_")),
    ("filler and tap", lambda name, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell) is not None),
]


def kind_of(name, cell):
    for kind, test in KINDS:
        if test(name, cell):
            return kind
    return "logic"


def unit_of(name):
    return name.split("/")[0] if "/" in name else "top"


parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--macro-mw", action="append", default=[], help="figure added to each instance of a macro")
args = parser.parse_args()

added = {}
for item in args.macro_mw:
    macro, value = item.split("=")
    added[macro] = float(value)

columns = ("internal_w", "switching_w", "leakage_w", "total_w")
by_unit = collections.defaultdict(lambda: [0.0] * 5)
by_kind = collections.defaultdict(lambda: [0.0] * 5)
rows = 0
with open(args.table) as table:
    reader = csv.DictReader(table, delimiter="\t")
    missing = [column for column in ("instance", "cell") + columns if column not in (reader.fieldnames or [])]
    if missing:
        sys.exit(f"power breakdown: {args.table} has no column {', '.join(missing)}")
    for row in reader:
        try:
            values = [float(row[column]) * 1000.0 for column in columns]
        except (TypeError, ValueError):
            sys.exit(f"power breakdown: unparsed row {row}")
        extra = added.get(row["cell"], 0.0)
        values[3] += extra
        values.append(1.0)
        for table_sum in (by_unit[unit_of(row["instance"])], by_kind[kind_of(row["instance"], row["cell"])]):
            for index, value in enumerate(values):
                table_sum[index] += value
        rows += 1
if rows == 0:
    sys.exit(f"power breakdown: {args.table} has no instances")

total = sum(values[3] for values in by_kind.values())
for title, sums in (("unit", by_unit), ("kind", by_kind)):
    print(f"{title:16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}")
    for key, values in sorted(sums.items(), key=lambda item: -item[1][3]):
        print(f"{key:16s} {int(values[4]):7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:9.3f} "
              f"{100.0 * values[3] / total:5.1f}%")
    print()
print(f"total {total:.3f} mW over {rows} instances"
      + (", macro figures added per instance" if added else ""))
