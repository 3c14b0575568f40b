"""Draw marks over a layout picture of the whole die: spare groups, or the cells of a patch.

The picture must show the die alone (flow/picture.tcl with PICTURE_DIE=1), so that a place in the
DEF maps to a pixel by the die's scale. Marks are squares around each instance of a group.
"""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {"red": (230, 30, 30), "yellow": (250, 220, 0), "cyan": (0, 220, 230), "white": (255, 255, 255)}


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_picture: {path} is not a PNG")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"mark_picture: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    colour = 6 if channels == 4 else 2
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def def_places(path, patterns):
    """Die area and the places of the components whose names match a pattern."""
    die = None
    places = {pattern: [] for pattern in patterns}
    matchers = {pattern: re.compile(pattern) for pattern in patterns}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    for pattern, matcher in matchers.items():
                        if matcher.match(name):
                            places[pattern].append((int(match.group(2)), int(match.group(3))))
    if die is None:
        sys.exit(f"mark_picture: {path} has no DIEAREA")
    return die, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mark", action="append", required=True,
                        help="REGEX:COLOUR, instances whose names match, in red, yellow, cyan or white")
    parser.add_argument("--size", type=int, default=3, help="half side of a mark in pixels")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    marks = []
    for mark in args.mark:
        pattern, _, colour = mark.rpartition(":")
        if colour not in COLOURS or not pattern:
            sys.exit(f"mark_picture: {mark} is not REGEX:COLOUR")
        marks.append((pattern, COLOURS[colour]))
    width, height, channels, rows = read_png(args.picture)
    die, places = def_places(args.def_file, [pattern for pattern, _ in marks])
    scale = width / (die[2] - die[0])
    for pattern, colour in marks:
        if not places[pattern]:
            sys.exit(f"mark_picture: no instance matches {pattern}")
        for x, y in places[pattern]:
            column = int((x - die[0]) * scale)
            row = height - 1 - int((y - die[1]) * scale)
            for r in range(max(row - args.size, 0), min(row + args.size + 1, height)):
                for c in range(max(column - args.size, 0), min(column + args.size + 1, width)):
                    edge = abs(r - row) == args.size or abs(c - column) == args.size
                    if edge:
                        rows[r][c * channels:c * channels + 3] = bytes(colour)
        print(f"{pattern}: {len(places[pattern])} instances marked")
    write_png(args.output, width, height, channels, rows)


if __name__ == "__main__":
    main()
