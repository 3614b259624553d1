"""Draws a placed or routed DEF as a small PNG: cell density in grey, macros in blue.

    python3 flow/density_image.py DEF PNG
"""
import re
import struct
import sys
import zlib

MACRO_SIZE = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78),
}
SCALE = 2.0


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(def_path, png_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] / SCALE) + 1
    height = int(die[3] / SCALE) + 1
    count = [[0] * width for _ in range(height)]
    macros = []

    # placed components
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", section):
        x = int(x) / units
        y = int(y) / units
        if master in MACRO_SIZE:
            w, h = MACRO_SIZE[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((x, y, x + w, y + h))
        elif not master.startswith("sg13g2_fill"):
            count[min(int(y / SCALE), height - 1)][min(int(x / SCALE), width - 1)] += 1

    # grey by cells per pixel, macros drawn over
    peak = max(max(row) for row in count) or 1
    pixels = []
    for row in reversed(range(height)):
        line = []
        for col in range(width):
            grey = 255 - int(200 * min(1.0, count[row][col] / (0.6 * peak)))
            line += [grey, grey, grey]
        pixels.append(line)
    for x0, y0, x1, y1 in macros:
        for row in range(int(y0 / SCALE), min(height, int(y1 / SCALE) + 1)):
            for col in range(int(x0 / SCALE), min(width, int(x1 / SCALE) + 1)):
                pixels[height - 1 - row][3 * col:3 * col + 3] = [70, 110, 200]
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
