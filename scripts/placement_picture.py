# ============================================================================
# placement_picture.py    PNG of a placement from a box dump
# ============================================================================

import struct
import sys
import zlib

WIDTH = 960
BACKGROUND = (255, 255, 255)
CELL = (70, 110, 200)
MACRO = (160, 160, 160)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main(dump_path, png_path):
    boxes = []
    with open(dump_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            boxes.append((kind, [int(value) for value in numbers]))

    die = next(numbers for kind, numbers in boxes if kind == "die")
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (WIDTH * height))

    def fill(box, colour, solid):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        for y in range(max(0, y0), min(height, y1)):
            for x in range(max(0, x0), min(WIDTH, x1)):
                edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
                if solid or edge:
                    offset = (y * WIDTH + x) * 3
                    pixels[offset:offset + 3] = bytes(OUTLINE if edge and not solid else colour)

    for kind, box in boxes:
        if kind == "macro":
            fill(box, MACRO, True)
            fill(box, OUTLINE, False)

    # Standard cells as single pixels at their centres
    for kind, box in boxes:
        if kind == "cell":
            x = int(((box[0] + box[2]) / 2 - die[0]) * scale)
            y = int((die[3] - (box[1] + box[3]) / 2) * scale)
            if 0 <= x < WIDTH and 0 <= y < height:
                offset = (y * WIDTH + x) * 3
                pixels[offset:offset + 3] = bytes(CELL)

    fill(die, OUTLINE, False)
    write_png(png_path, WIDTH, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
