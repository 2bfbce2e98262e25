#!/usr/bin/env python3
"""Puts the wiring of the changed nets from the scratch session's DEF into the edited DEF:
def_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS > SPLICED_DEF"""
import re
import sys


def net_entries(path):
    """Each entry of the NETS section by net name, as its lines, and the section's span in the file"""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = []
        if name is None:
            raise SystemExit(f"{path}: unparsed line in NETS: {line}")
        entries[name].append(line)
    return lines, start, end, entries


def connections(entry):
    """The pins of an entry: everything before its first '+'"""
    text = " ".join(entry)
    return text.split(" + ")[0].rstrip(" ;").split()


edited_lines, start, end, edited = net_entries(sys.argv[1])
_, _, _, routed = net_entries(sys.argv[2])
changed = [line.split(" ")[0] for line in open(sys.argv[3]) if line.strip()]

for name in changed:
    if name not in edited or name not in routed:
        raise SystemExit(f"net {name} is missing from {'the edited' if name not in edited else 'the routed'} DEF")
    if any("+ ROUTED" in line for line in edited[name]):
        raise SystemExit(f"net {name} still has wiring in the edited DEF")
    if not any("+ ROUTED" in line for line in routed[name]):
        raise SystemExit(f"net {name} was not routed")
    if connections(edited[name]) != connections(routed[name]):
        raise SystemExit(f"net {name} has other pins in the routed DEF")
    edited[name] = routed[name]

body = [line for entry in edited.values() for line in entry]
sys.stdout.write("\n".join(edited_lines[:start + 1] + body + edited_lines[end:]))
print(f"spliced the wiring of {len(changed)} nets", file=sys.stderr)
