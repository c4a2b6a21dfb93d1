#!/usr/bin/env python3
# Layout picture of the ECO's changed cells

import sys

sys.path.insert(0, "scripts")
from render_placement import blank_picture, draw_macros, frame, write_png

base_cell = (200, 200, 200)
added = (214, 39, 40)
resized = (31, 119, 180)
moved = (44, 160, 44)
diode = (255, 127, 14)
antenna_diode = "sky130_fd_sc_hd__diode_2"


def read_cells(path):
    cells = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            cells[fields[0]] = (fields[1], int(fields[2]), int(fields[3]))
    return cells


def main():
    placement, base_dump, eco_dump, output, width = sys.argv[1:6]
    lines, scale, image = blank_picture(placement, int(width))
    height = image.shape[0]
    base = read_cells(base_dump)
    eco = read_cells(eco_dump)

    # Sort the ECO database's cells by what the ECO did to them
    # Antenna diodes are marked apart, since the cell count leaves them out.
    kinds = {}
    for name, (master, x, y) in eco.items():
        if name not in base:
            kinds[name] = diode if master == antenna_diode else added
        elif base[name][0] != master:
            kinds[name] = resized
        elif base[name][1:] != (x, y):
            kinds[name] = moved
    counts = {colour: sum(1 for kind in kinds.values() if kind == colour) for colour in (added, resized, moved, diode)}
    print(f"eco-picture: {counts[added]} added, {counts[resized]} resized (moved or not), {counts[moved]} moved, "
          f"{counts[diode]} antenna diodes")
    if not kinds:
        sys.exit("eco-picture: FAIL, no cell differs from the base database")

    # Draw the macros and the unchanged cells
    draw_macros(image, lines, scale)
    centres = {}
    for kind, name, *box in lines[1:]:
        if kind != "cell":
            continue
        x = int((float(box[0]) + float(box[2])) / 2 * scale)
        y = height - 1 - int((float(box[1]) + float(box[3])) / 2 * scale)
        centres[name] = (x, y)
        if name not in kinds:
            image[y, x] = base_cell

    # Mark each changed cell with a square of its kind's colour
    missing = [name for name in kinds if name not in centres]
    if missing:
        sys.exit(f"eco-picture: FAIL, {len(missing)} changed cells are not in the placement dump")
    for name, colour in kinds.items():
        x, y = centres[name]
        image[max(y - 2, 0):y + 3, max(x - 2, 0):x + 3] = colour

    frame(image)
    write_png(output, image)
    print(f"eco-picture: wrote {output}")


if __name__ == "__main__":
    main()
