#!/usr/bin/env python3
"""Placement picture of an ECO: the base's cells in grey, the change's cells and the spare cells marked. With
--used-spares the list holds the spare cells that a metal-only change uses, which are marked as the change's,
and the other spare cells of the DEF as spares."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_picture  # noqa: E402

CELLS = (200, 200, 200)
CHANGE = (220, 20, 30)
SPARE = (20, 90, 210)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the ECO's routed DEF")
    parser.add_argument("cells", help="the ECO stage's list of added cells (reports/eco_change.cells.txt), or of used "
                        "spare cells (reports/eco_change.spares.txt) with --used-spares")
    parser.add_argument("--used-spares", action="store_true", help="the list holds the spare cells that the change uses")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    added = {}
    for line in Path(args.cells).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name = line.split()[0]
        added[name.replace("\\", "")] = SPARE if name.startswith("spare_") and not args.used_spares else CHANGE
    if not any(colour == CHANGE for colour in added.values()):
        unit_picture.fail(f"{args.cells} lists no cells of the change")

    sizes = unit_picture.read_lefs(unit_picture.setup_lefs())
    die, cells, macros = unit_picture.read_def(args.def_file, sizes)
    if args.used_spares:
        listed = set(added)
        for name, _ in cells:
            plain = name.replace("\\", "")
            if plain.startswith("spare_") and plain not in added:
                added[plain] = SPARE
        listed_found = {name.replace("\\", "") for name, _ in cells} & listed
        if listed_found != listed:
            unit_picture.fail(f"{len(listed - listed_found)} listed cells are not in the DEF")
    found = {name.replace("\\", "") for name, _ in cells} & set(added)
    if found != set(added):
        missing = sorted(set(added) - found)
        unit_picture.fail(f"{len(missing)} listed cells are not in the DEF, such as {missing[0]}")

    margin = 10
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    image = np.empty((height, args.width - 2 * margin, 3))
    image[:] = unit_picture.BACKGROUND

    def pixels(box, grow=0):
        x0, y0, x1, y1 = (round((value - origin) * scale) for value, origin in zip(box, die[:2] * 2))
        return max(x0 - grow, 0), max(y0 - grow, 0), max(x1 + grow, x0 + 1), max(y1 + grow, y0 + 1)

    for name, box in cells:
        x0, y0, x1, y1 = pixels(box)
        image[y0:y1, x0:x1] = CELLS
    for box in macros:
        x0, y0, x1, y1 = pixels(box)
        image[y0:y1, x0:x1] = unit_picture.MACRO_FILL
        image[y0:y1, [x0, x1 - 1]] = unit_picture.MACRO_EDGE
        image[[y0, y1 - 1], x0:x1] = unit_picture.MACRO_EDGE

    # Added cells as squares a few pixels wide, the change's on top
    for colour, grow in ((SPARE, 1), (CHANGE, 3)):
        for name, box in cells:
            if added.get(name.replace("\\", "")) == colour:
                x0, y0, x1, y1 = pixels(box, grow)
                image[y0:y1, x0:x1] = colour

    image = image[::-1]
    image[[0, -1], :] = unit_picture.DIE_EDGE
    image[:, [0, -1]] = unit_picture.DIE_EDGE
    framed = np.empty((height + 2 * margin, args.width, 3))
    framed[:] = unit_picture.BACKGROUND
    framed[margin:margin + height, margin:margin + image.shape[1]] = image
    unit_picture.write_png(args.output, np.round(framed).astype(np.uint8))
    change = sum(colour == CHANGE for colour in added.values())
    what = "used spare cells" if args.used_spares else "change cells"
    print(f"{args.output}: {change} {what}, {len(added) - change} other spare cells")


if __name__ == "__main__":
    main()
