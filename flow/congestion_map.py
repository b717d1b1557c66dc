import re
import struct
import sys
import zlib

SCALE = 3.0  # um per pixel


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    macros = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x0 = float(x) / units
        y0 = float(y) / units
        macros.append((master, x0, y0, x0 + width, y0 + height))
    return die, macros


def read_report(path):
    boxes = []
    congestion = 0
    for line in open(path):
        found = re.search(r"congestion:(-?\d+)", line)
        if found:
            congestion = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found:
            boxes.append((congestion, *[float(value) for value in found.groups()]))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py DEF REPORT PNG LEF...")
    def_path, report_path, png_path = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, macros = read_def(def_path, sizes)
    boxes = read_report(report_path)
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)
    width = int(die_width / SCALE) + 1
    height = int(die_height / SCALE) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 / SCALE)), min(height, int(y1 / SCALE) + 1)):
            flipped = height - 1 - row
            start = max(0, int(x0 / SCALE))
            end = min(width, int(x1 / SCALE) + 1)
            pixels[(flipped * width + start) * 3:(flipped * width + end) * 3] = bytes(colour) * (end - start)

    # OUTLINE
    # The die is drawn as its bounding box in grey and the notch, which has no macro or report
    # entry, stays grey as well; the L is what the macros and the report cover.
    fill(0, 0, die_width, die_height, (40, 40, 40))
    for master, x0, y0, x1, y1 in macros:
        colour = (60, 120, 60) if master == "fde_link" else (60, 80, 140)
        fill(x0, y0, x1, y1, colour)

    # CONGESTION
    # Each gcell edge over its capacity is drawn in yellow to red by how many tracks it lacks.
    for congestion, x0, y0, x1, y1 in sorted(boxes):
        level = min(1.0, congestion / 40.0)
        fill(x0, y0, x1, y1, (255, int(230 * (1.0 - level)), 0))
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {len(macros)} macros, {len(boxes)} congested gcell edges")


if __name__ == "__main__":
    main()
