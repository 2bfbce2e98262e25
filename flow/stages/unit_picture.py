#!/usr/bin/env python3
"""Placement picture of the block, every standard cell coloured by the unit that holds it."""
import argparse
import re
import subprocess
import sys
import zlib
from pathlib import Path

import klayout.db as kdb
import numpy as np

ROOT = Path(__file__).resolve().parents[2]

# Colours
BACKGROUND = (255, 255, 255)
DIE_EDGE = (40, 40, 40)
MACRO_FILL = (214, 214, 214)
MACRO_EDGE = (140, 140, 140)
TEXT = (30, 30, 30)

# Lanes, bank logic light and multipliers dark
LANE_HUES = [
    ((150, 196, 235), (24, 94, 170)),
    ((164, 222, 150), (34, 130, 50)),
    ((255, 196, 130), (214, 98, 10)),
    ((210, 186, 236), (110, 60, 165)),
]

UNITS = []
for lane, (bank, mac) in enumerate(LANE_HUES):
    UNITS.append((f"u_coef{lane}", f"LANE {lane} BANK", bank))
    UNITS.append((f"u_mac{lane}", f"LANE {lane} MAC", mac))
UNITS += [
    ("u_window", "SAMPLE WINDOW", (214, 30, 40)),
    ("u_phase", "PHASE GENERATOR", (20, 190, 205)),
    ("u_est", "ESTIMATOR", (230, 190, 0)),
    ("u_cal", "CALIBRATION", (225, 90, 190)),
    ("u_apb", "APB", (140, 90, 45)),
    ("u_trace", "THROUGH-BUS", (0, 0, 0)),
    ("u_clkgen", "CLOCK GENERATOR", (150, 160, 20)),
    ("", "TOP LEVEL", (112, 112, 112)),
]
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def fail(message):
    sys.exit(f"unit_picture: {message}")


def setup_lefs():
    script = "source flow/jcr/setup.tcl\nputs [join [concat $cell_lefs $macro_lefs] \\n]\n"
    result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"flow/jcr/setup.tcl does not load: {result.stderr.strip()}")
    return result.stdout.split()


def read_lefs(paths):
    sizes = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(str(error))
        name = None
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                sizes[name] = [None, None]
            elif name is None:
                continue
            elif words[:1] == ["SIZE"]:
                sizes[name][0] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"]:
                sizes[name][1] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] in (["PIN"], ["OBS"], ["END"]):
                name = None
    missing = [name for name, (size, kind) in sizes.items() if size is None or kind is None]
    if missing:
        fail(f"no SIZE or CLASS for {', '.join(missing[:5])} in the LEFs")
    return sizes


def read_def(path, sizes):
    microns = 1000
    die = None
    cells = []
    macros = []
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                microns = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                break
        statement = ""
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            name, master = words[1], words[2]
            if master not in sizes:
                fail(f"no LEF gives the cell {master} of {name}")
            (width, height), kind = sizes[master]
            if kind.startswith(LEFT_OUT):
                continue
            found = placement.search(" ".join(words))
            if found is None:
                fail(f"{name} is not placed")
            x, y, orient = int(found.group(2)), int(found.group(3)), found.group(4)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + round(width * microns), y + round(height * microns))
            if kind.startswith("BLOCK"):
                macros.append(box)
            else:
                cells.append((name, box))
        else:
            fail(f"no COMPONENTS section in {path}")
    if die is None:
        fail(f"no DIEAREA in {path}")
    return die, cells, macros


def unit_of(name):
    path = name.replace("\\", "")
    return path.split("/")[0] if "/" in path else ""


def text_mask(label, cap_height):
    """Coverage of each pixel by the label in KLayout's stroke font, cap height in pixels."""
    step = 16
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(label, 0.7 / (cap_height * step), 1.0)
    box = region.bbox()
    columns = -(-box.right // step) + 1
    coverage = region.rasterize(kdb.Point(0, 0), kdb.Vector(step, step), columns, cap_height)
    return np.array(coverage)[::-1] / (step * step)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build/jcr/final.def"),
                        help="placed or routed DEF")
    parser.add_argument("-o", "--output", default=str(ROOT / "build/jcr/pictures/units.png"))
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: those of the flow's settings)")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_lefs(args.lef or setup_lefs())
    die, cells, macros = read_def(args.def_file, sizes)

    # Cell labels at four subpixels a side
    prefixes = {prefix: index + 1 for index, (prefix, _, _) in enumerate(UNITS)}
    unknown = sorted({unit_of(name) for name, _ in cells} - set(prefixes))
    if unknown:
        fail(f"cells of unknown units: {', '.join(unknown)}")
    margin = 10
    oversample = 4
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    die_width = args.width - 2 * margin
    die_height = round((die[3] - die[1]) * scale)
    labels = np.zeros((die_height * oversample, die_width * oversample), np.uint8)

    def subpixels(box):
        x0, y0, x1, y1 = (round((value - origin) * scale * oversample)
                          for value, origin in zip(box, die[:2] * 2))
        return max(x0, 0), max(y0, 0), max(x1, x0 + 1), max(y1, y0 + 1)

    for name, box in cells:
        x0, y0, x1, y1 = subpixels(box)
        labels[y0:y1, x0:x1] = prefixes[unit_of(name)]

    # Pixel colours
    # A cell row is about one pixel high, so single pixels make stripes of the rows. Each pixel takes the
    # main unit of its 3 x 3 neighbourhood instead, lightened where cells cover little of it.
    counts = np.stack([(labels == index).reshape(die_height, oversample, die_width, oversample).sum((1, 3))
                       for index in range(len(UNITS) + 1)])
    padded = np.pad(counts, ((0, 0), (1, 1), (1, 1)))
    counts = sum(padded[:, dy:dy + die_height, dx:dx + die_width] for dy in range(3) for dx in range(3))
    main_unit = counts[1:].argmax(0)
    covered = 1 - counts[0] / (9 * oversample * oversample)
    shade = np.digitize(covered, [0.05, 0.35, 0.65])
    palette = np.array([unit[2] for unit in UNITS], float)
    background = np.array(BACKGROUND, float)
    strength = np.array([0.0, 0.45, 0.75, 1.0])[shade][..., None]
    die_image = background + (palette[main_unit] - background) * strength

    # Macros and die edge
    for box in macros:
        x0, y0, x1, y1 = (value // oversample for value in subpixels(box))
        die_image[y0:y1, x0:x1] = MACRO_FILL
        die_image[y0:y1, [x0, x1 - 1]] = MACRO_EDGE
        die_image[[y0, y1 - 1], x0:x1] = MACRO_EDGE
    die_image = die_image[::-1]
    die_image[[0, -1], :] = DIE_EDGE
    die_image[:, [0, -1]] = DIE_EDGE

    # Legend, lanes in the first row
    cap_height = 9
    swatch = 12
    row_pitch = 18
    rows = [[(colour, label) for _, label, colour in UNITS[:8]],
            [(colour, label) for _, label, colour in UNITS[8:]] + [(MACRO_FILL, "SRAM")]]
    legend_top = margin + die_height + 10
    placed = []
    for row, entries in enumerate(rows):
        x = margin
        for colour, label in entries:
            mask = text_mask(label, cap_height)
            placed.append((x, legend_top + row * row_pitch, colour, mask))
            x += swatch + 5 + mask.shape[1] + 14
        if x - 14 > args.width - margin:
            fail(f"legend row {row + 1} is wider than the picture")
    height = legend_top + len(rows) * row_pitch

    image = np.empty((height, args.width, 3))
    image[:] = BACKGROUND
    image[margin:margin + die_height, margin:margin + die_width] = die_image
    for x, top, colour, mask in placed:
        image[top:top + swatch, x:x + swatch] = colour
        edge = MACRO_EDGE if colour == MACRO_FILL else colour
        image[[top, top + swatch - 1], x:x + swatch] = edge
        image[top:top + swatch, [x, x + swatch - 1]] = edge
        text_top = top + (swatch - cap_height) // 2
        region = image[text_top:text_top + cap_height, x + swatch + 5:x + swatch + 5 + mask.shape[1]]
        alpha = (np.round(mask * 3) / 3)[..., None]
        region[:] = region + (np.array(TEXT) - region) * alpha

    write_png(args.output, np.round(image).astype(np.uint8))
    print(f"{args.output}: {len(cells)} cells, {len(macros)} macros, {args.width} x {height} pixels")


def write_png(path, image):
    """Indexed PNG where the colours fit a palette, else RGB."""
    height, width, _ = image.shape
    packed = (image[..., 0].astype(np.uint32) << 16) | (image[..., 1].astype(np.uint32) << 8) | image[..., 2]
    colours, indices = np.unique(packed, return_inverse=True)
    if len(colours) <= 256:
        rows = indices.reshape(height, width).astype(np.uint8)
        palette = np.stack([colours >> 16, (colours >> 8) & 255, colours & 255], 1).astype(np.uint8)
        header = (8, 3)
    else:
        rows = image.reshape(height, width * 3)
        palette = None
        header = (8, 2)
    raw = np.hstack([np.zeros((height, 1), np.uint8), rows]).tobytes()

    def chunk(kind, data):
        body = kind + data
        return len(data).to_bytes(4, "big") + body + zlib.crc32(body).to_bytes(4, "big")

    ihdr = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes(header) + bytes(3)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", ihdr)
    if palette is not None:
        data += chunk(b"PLTE", palette.tobytes())
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(data)


if __name__ == "__main__":
    main()
