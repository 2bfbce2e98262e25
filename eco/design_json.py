#!/usr/bin/env python3
"""Writes the design description of an ECO's patched copy: design_json.py SOURCE_DIR [TESTS...] > design.json"""
import json
import sys

source_dir = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))


def patched(path):
    return f"{source_dir}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

# Tests that the patches add to the bench, one plusarg line each, the bench's time in seconds, and files
# that the patches add to the design, as paths inside the copy
for tests in sys.argv[2:]:
    for line in open(tests):
        line = line.strip()
        if line.startswith("seconds "):
            design["bench"]["seconds"] = int(line.split()[1])
        elif line.startswith("file "):
            design["files"].append(f"{source_dir}/{line.split()[1]}")
        elif line and not line.startswith("#"):
            design["bench"]["plusargs"].append(line)

json.dump(design, sys.stdout, indent=2)
print()
