#!/usr/bin/env python3
"""Picture of a placed DEF without wires: cells coloured by unit, spare modules, SRAMs, regions and pins."""
import argparse
import math

from def_floorplan import Floorplan, read_sizes
from picture import Canvas

UNITS = [
    ("u_core.u_input_stage", (230, 159, 0)),
    ("u_core.u_line_buffer", (86, 180, 233)),
    ("u_core.u_window", (0, 158, 115)),
    ("u_core.u_tensor", (240, 228, 66)),
    ("u_core.u_solver", (213, 94, 0)),
    ("u_core.u_regression", (0, 114, 178)),
    ("u_core.u_bist", (204, 121, 167)),
    ("u_aon", (120, 70, 30)),
]
OTHER = (150, 150, 150)  # clock tree, repair and pin buffers, and the few cells of u_core itself
SPARE = (200, 0, 160)
SPARE_PIXELS = 3  # least height of a spare module's mark, which is one or two rows tall
SKIPPED = ("sg13g2_fill", "sg13g2_decap")

WHITE = (255, 255, 255)
SRAM = (205, 205, 205)
SRAM_EDGE = (90, 90, 90)
REGION_EDGE = (0, 0, 0)
PIN = (0, 0, 0)
MARGIN = 6
FULL = 0.3  # share of a pixel covered by cells that is drawn at full colour


def unit_of(name):
    return next((index for index, (prefix, _) in enumerate(UNITS) if name.startswith(prefix + ".")), len(UNITS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lef", nargs="+", help="cell and SRAM LEFs")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    parser.add_argument("--run", required=True, help="the run's name, written into the picture's text")
    args = parser.parse_args()
    plan = Floorplan(args.def_file, read_sizes(args.lef))
    left, bottom, right, top = plan.die
    scale = (right - left) / (args.width - 2 * MARGIN)
    inner_height = math.ceil((top - bottom) / scale)
    width, height = args.width, inner_height + 2 * MARGIN

    def px(x):
        return MARGIN + (x - left) / scale

    def py(y):
        return MARGIN + inner_height - (y - bottom) / scale

    # CELL AREA BY UNIT AND PIXEL
    area = [[0.0] * (width * height) for _ in range(len(UNITS) + 1)]
    counts = [0] * (len(UNITS) + 1)
    srams = []
    spares = {}
    for name, master, x0, y0, x1, y1 in plan.instances:
        if master.startswith(SKIPPED):
            continue
        if not master.startswith("sg13g2_"):
            srams.append((x0, y0, x1, y1))
            continue
        if name.startswith("spare_"):
            box = spares.setdefault(name.rsplit("_", 1)[0], [x0, y0, x1, y1])
            box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
            continue
        unit = unit_of(name)
        counts[unit] += 1
        column0, column1, row0, row1 = px(x0), px(x1), py(y1), py(y0)
        for row in range(int(row0), math.ceil(row1)):
            tall = min(row1, row + 1) - max(row0, row)
            for column in range(int(column0), math.ceil(column1)):
                area[unit][row * width + column] += tall * (min(column1, column + 1) - max(column0, column))

    # CELLS
    # Rows of 3.78 um against pixels of about 5 um leave bands of pixels with less cell area, so
    # the cover is taken over each pixel and its eight neighbours.
    canvas = Canvas(width, height, WHITE)
    colours = [colour for _, colour in UNITS] + [OTHER]
    totals = [sum(layer[at] for layer in area) for at in range(width * height)]
    for at in range(width * height):
        if totals[at] <= 0:
            continue
        x, y = at % width, at // width
        near = [totals[row * width + column] for row in range(max(0, y - 1), min(height, y + 2))
                for column in range(max(0, x - 1), min(width, x + 2))]
        cover = min(1.0, sum(near) / len(near) / FULL)
        mixed = [sum(layer[at] * colour[channel] for layer, colour in zip(area, colours)) / totals[at] for channel in range(3)]
        canvas.put(x, y, [round(255 + (value - 255) * cover) for value in mixed])

    # SPARE MODULES
    for x0, y0, x1, y1 in spares.values():
        middle = (py(y0) + py(y1)) / 2
        row0 = round(min(py(y1), middle - SPARE_PIXELS / 2))
        canvas.fill(round(px(x0)), row0, round(px(x1)) - 1, max(round(py(y0)) - 1, row0 + SPARE_PIXELS - 1), SPARE)

    # SRAMS, REGIONS AND PINS
    for x0, y0, x1, y1 in srams:
        canvas.fill(round(px(x0)), round(py(y1)), round(px(x1)) - 1, round(py(y0)) - 1, SRAM)
        canvas.outline(round(px(x0)), round(py(y1)), round(px(x1)) - 1, round(py(y0)) - 1, SRAM_EDGE)
    for boxes in plan.regions.values():
        for x0, y0, x1, y1 in boxes:
            canvas.outline(round(px(x0)), round(py(y1)), round(px(x1)) - 1, round(py(y0)) - 1, REGION_EDGE)
    pins = [pin for pin in plan.pins if pin["use"] == "SIGNAL"]
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        x, y = round(px((x0 + x1) / 2)), round(py((y0 + y1) / 2))
        edge = min((abs(x0 - left), "west"), (abs(right - x1), "east"), (abs(y0 - bottom), "south"), (abs(top - y1), "north"))[1]
        if edge == "west":
            canvas.fill(1, y, MARGIN - 1, y, PIN)
        elif edge == "east":
            canvas.fill(width - MARGIN, y, width - 2, y, PIN)
        elif edge == "south":
            canvas.fill(x, height - MARGIN, x, height - 2, PIN)
        else:
            canvas.fill(x, 1, x, MARGIN - 1, PIN)

    canvas.save(args.png, {"Title": "teignmouth_hdr placed layout without wires", "Source": args.run,
                           "Software": "scripts/layout_image.py"})
    print(f"layout_image: {width} x {height} pixels, {scale:.2f} um a pixel, {len(srams)} SRAMs, {len(pins)} signal pins,"
          f" written to {args.png}")
    for (prefix, colour), count in zip(UNITS + [("other", OTHER)], counts):
        print(f"  {prefix:22s} {count:7,d} cells  rgb{colour}")
    print(f"  {'spare modules':22s} {len(spares):7,d}        rgb{SPARE}")


if __name__ == "__main__":
    main()
