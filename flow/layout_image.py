# ---------------------------------------------------------------------------
# layout_image.py  Small PNG picture from instance boxes
# ---------------------------------------------------------------------------

import struct
import sys
import zlib

COLORS = {
    "background": (255, 255, 255),
    "core":       (236, 238, 242),
    "blockage":   (250, 214, 214),
    "cell":       (70, 110, 180),
    "lane":       (214, 230, 214),
    "lane_edge":  (40, 110, 40),
    "macro":      (230, 160, 60),
    "macro_edge": (140, 80, 10),
    "die":        (0, 0, 0),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(boxes_path, png_path, width_px):
    records = []
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            records.append((fields[0], [float(value) for value in fields[1:5]]))
    die = next(box for kind, box in records if kind == "die")
    scale = (width_px - 20) / (die[2] - die[0])
    height_px = int((die[3] - die[1]) * scale) + 20
    pixels = bytearray(COLORS["background"] * (width_px * height_px))

    def fill(box, color, edge=None):
        x0 = int((box[0] - die[0]) * scale) + 10
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale) + 10)
        y0 = height_px - 10 - max(1, int((box[3] - die[1]) * scale))
        y1 = height_px - 10 - int((box[1] - die[1]) * scale)
        for y in range(max(0, y0), min(height_px, y1)):
            for x in range(max(0, x0), min(width_px, x1)):
                on_edge = edge and (y in (y0, y1 - 1) or x in (x0, x1 - 1))
                pixels[(y * width_px + x) * 3:(y * width_px + x) * 3 + 3] = bytes(edge if on_edge else color)

    fill(die, COLORS["core"], COLORS["die"])
    for kind, box in records:
        if kind == "blockage":
            fill(box, COLORS["blockage"])
    for kind, box in records:
        if kind == "cell":
            fill(box, COLORS["cell"])
    for kind, box in records:
        if kind == "lane":
            fill(box, COLORS["lane"], COLORS["lane_edge"])
        elif kind == "macro":
            fill(box, COLORS["macro"], COLORS["macro_edge"])
    write_png(png_path, width_px, height_px, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 700)
