#!/usr/bin/env python3
"""Routing layers of the nets that an ECO routed again, before and after: eco_layers.py BASE_DEF ECO_DEF NETS"""
import re
import sys
from collections import Counter


def net_layers(path, names):
    """Layers of each named net's wires in a DEF's NETS section."""
    layers = {}
    in_nets = False
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                current = words[1] if words[1] in names else None
                if current is not None:
                    layers[current] = set()
            if current is not None:
                for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)", line):
                    layers[current].add(match.group(1))
            if line.rstrip().endswith(";"):
                current = None
    return layers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base_def, eco_def, nets_file = sys.argv[1:]
    names = {line.strip() for line in open(nets_file) if line.strip()}
    before = net_layers(base_def, names)
    after = net_layers(eco_def, names)
    missing = names - set(after)
    if missing:
        sys.exit(f"eco_layers: {len(missing)} nets are not in {eco_def}, such as {sorted(missing)[0]}")
    unrouted = sorted(name for name in names if not after[name])
    if unrouted:
        sys.exit(f"eco_layers: {len(unrouted)} nets have no wire in {eco_def}, such as {unrouted[0]}")
    count_before = Counter(layer for name in names for layer in before.get(name, ()))
    count_after = Counter(layer for name in names for layer in after[name])
    new_nets = sum(1 for name in names if name not in before)
    print(f"{len(names)} nets routed again, {new_nets} of them new")
    print("layer  nets_before  nets_after")
    for layer in sorted(set(count_before) | set(count_after), key=lambda name: int(name[1:])):
        print(f"{layer:<6} {count_before[layer]:>11}  {count_after[layer]:>10}")


if __name__ == "__main__":
    main()
