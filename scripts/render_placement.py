#!/usr/bin/env python3
# Layout picture of a placed or routed block

import struct
import sys
import zlib

import numpy

units = [
    ("u_filter_long", (214, 39, 40)),
    ("u_filter_short", (31, 119, 180)),
    ("u_merge", (148, 103, 189)),
    ("u_input", (44, 160, 44)),
    ("u_reorder", (255, 127, 14)),
    ("u_prefetch", (23, 190, 207)),
    ("u_writeback", (188, 189, 34)),
    ("u_apb", (140, 86, 75)),
    ("u_config", (227, 119, 194)),
    ("u_status", (227, 119, 194)),
]
other = (190, 190, 190)
macro_fill = (235, 235, 235)
macro_edge = (60, 60, 60)


def colour(name):
    for prefix, rgb in units:
        if name.startswith(prefix):
            return rgb
    return other


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def draw_macros(image, lines, scale):
    height = image.shape[0]
    for kind, name, *box in lines[1:]:
        if kind != "macro":
            continue
        x0, y0, x1, y1 = (int(float(value) * scale) for value in box)
        image[height - y1:height - y0, x0:x1] = macro_fill
        image[height - y1:height - y0, [x0, x1 - 1]] = macro_edge
        image[[height - y1, height - y0 - 1], x0:x1] = macro_edge


def frame(image):
    height, width, _ = image.shape
    image[[0, height - 1], :] = macro_edge
    image[:, [0, width - 1]] = macro_edge


def blank_picture(dump, width):
    with open(dump) as file:
        lines = [line.split() for line in file]
    die_x, die_y = float(lines[0][1]), float(lines[0][2])
    scale = width / die_x
    height = int(die_y * scale) + 1
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    return lines, scale, image


def main():
    dump, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    lines, scale, image = blank_picture(dump, width)
    height = image.shape[0]

    # Draw the macros, then every cell as a dot of its unit's colour
    print(f"render: {len(lines) - 1} instances on a {width} x {height} picture")
    draw_macros(image, lines, scale)
    # Named cells (the flops) go last, so that their units show over the gates
    cells = [line for line in lines[1:] if line[0] == "cell" and not line[1].upper().startswith(("TAP", "PHY"))]
    cells.sort(key=lambda line: colour(line[1]) != other)
    for kind, name, *box in cells:
        x = int((float(box[0]) + float(box[2])) / 2 * scale)
        y = height - 1 - int((float(box[1]) + float(box[3])) / 2 * scale)
        image[y, x] = colour(name)

    frame(image)
    write_png(output, image)
    print(f"render: wrote {output}")


if __name__ == "__main__":
    main()
