#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : render the placement dump as a small PNG
# ============================================================================

import struct
import sys
import zlib

PIXELS_PER_UM = 2.0
DBU_PER_UM = 1000

UNIT_COLOURS = {
    "u_bank": (120, 170, 230),
    "u_decimator": (230, 120, 100),
    "u_interpolator": (150, 110, 200),
    "u_gain": (80, 180, 90),
    "u_config": (230, 180, 40),
    "u_ahb": (240, 120, 200),
    "u_input": (40, 190, 190),
    "u_scheduler": (160, 120, 60),
    "u_reset_core": (0, 0, 0),
    "other": (150, 150, 150),
}

MACRO_FILL = (90, 90, 90)
MACRO_EDGE = (20, 20, 20)
PIN_EDGE = (255, 60, 60)
PORT = (200, 0, 0)
CORE = (235, 235, 235)
BACKGROUND = (255, 255, 255)


def write_png(path, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main(dump_path, png_path):
    records = [line.split() for line in open(dump_path)]
    die = [int(value) for value in records[0][1:5]]
    width = int((die[2] - die[0]) / DBU_PER_UM * PIXELS_PER_UM) + 1
    height = int((die[3] - die[1]) / DBU_PER_UM * PIXELS_PER_UM) + 1
    rows = [[BACKGROUND] * width for _ in range(height)]

    def pixel(x, y):
        column = int((x - die[0]) / DBU_PER_UM * PIXELS_PER_UM)
        row = height - 1 - int((y - die[1]) / DBU_PER_UM * PIXELS_PER_UM)
        return column, row

    def rectangle(x0, y0, x1, y1, colour, filled=True):
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                if filled or row in (top, bottom) or column in (left, right):
                    rows[row][column] = colour

    # Core, then cells, then macros and pins on top
    core = [int(value) for value in records[1][1:5]]
    rectangle(*core, CORE)

    for record in records:
        if record[0] == "cell":
            unit = record[3]
            key = "u_bank" if unit.startswith("u_bank") else unit
            colour = UNIT_COLOURS.get(key, UNIT_COLOURS["other"])
            column, row = pixel(float(record[1]), float(record[2]))
            if 0 <= column < width and 0 <= row < height:
                rows[row][column] = colour

    for record in records:
        if record[0] == "macro":
            x0, y0, x1, y1 = (int(value) for value in record[1:5])
            rectangle(x0, y0, x1, y1, MACRO_FILL)
            rectangle(x0, y0, x1, y1, MACRO_EDGE, filled=False)
            # The fakeram pins lie on the west edge in R0 and the east edge in MY.
            if record[5] == "R0":
                rectangle(x0, y0, x0 + 1500, y1, PIN_EDGE)
            elif record[5] == "MY":
                rectangle(x1 - 1500, y0, x1, y1, PIN_EDGE)
        elif record[0] == "pin":
            x0, y0, x1, y1 = (int(value) for value in record[1:5])
            centre_x = (x0 + x1) // 2
            centre_y = (y0 + y1) // 2
            rectangle(centre_x - 1000, centre_y - 1000, centre_x + 1000, centre_y + 1000, PORT)

    write_png(png_path, rows)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
