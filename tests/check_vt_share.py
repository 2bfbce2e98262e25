#!/usr/bin/env python3
"""SLVT share of the placed cells, against the specification's limit of a quarter of the cells."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL vt share: {error}")
        return 1
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print(f"FAIL vt share: no COMPONENTS section in {args.def_file}")
        return 1

    # Fill and taps are not logic, and macros have no threshold flavour
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in re.findall(r"^\s*- \S+ (\S+)", text[start:end], re.M):
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if flavour is None:
            continue
        if flavour.group(1) not in counts:
            print(f"FAIL vt share: cell {master} has the {flavour.group(1)} flavour")
            return 1
        counts[flavour.group(1)] += 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL vt share: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
          f"({share:.1f}%, limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
