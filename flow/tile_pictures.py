import struct
import sys
import zlib


# only 8-bit RGB and RGBA without interlace, as save_image writes them
def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: depth {depth}, colour type {colour}, interlace {interlace} not read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        if kind == 1:
            for i in range(channels, stride):
                row[i] = (row[i] + row[i - channels]) & 0xFF
        elif kind == 2:
            for i in range(stride):
                row[i] = (row[i] + previous[i]) & 0xFF
        elif kind == 3:
            for i in range(stride):
                left = row[i - channels] if i >= channels else 0
                row[i] = (row[i] + ((left + previous[i]) >> 1)) & 0xFF
        elif kind == 4:
            for i in range(stride):
                a = row[i - channels] if i >= channels else 0
                b = previous[i]
                c = previous[i - channels] if i >= channels else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                predictor = a if pa <= pb and pa <= pc else b if pb <= pc else c
                row[i] = (row[i] + predictor) & 0xFF
        elif kind != 0:
            raise SystemExit(f"{path}: unknown filter {kind} in row {y}")
        previous = row
        if channels == 4:
            row = bytearray(b for i, b in enumerate(row) if i % 4 != 3)
        rows.append(bytes(row))
    return width, rows


def write_png(path, width, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: tile_pictures.py COLUMNS OUTPUT PICTURE[,PICTURE...]...")
    columns = int(sys.argv[1])
    output = sys.argv[2]
    # pictures joined by commas are stacked into one tile
    tiles = []
    for item in sys.argv[3:]:
        width = None
        rows = []
        for path in item.split(","):
            part_width, part_rows = read_png(path)
            if width is not None and part_width != width:
                raise SystemExit(f"{path}: {part_width} pixels wide, {width} expected")
            width = part_width
            rows += part_rows
        tiles.append((width, rows))
    width = tiles[0][0]
    if any(tile[0] != width for tile in tiles):
        raise SystemExit("the tiles differ in width")

    # white gaps of 4 pixels between tiles
    gap = 4
    total_width = columns * width + (columns - 1) * gap
    blank = b"\xff\xff\xff"
    out = []
    for start in range(0, len(tiles), columns):
        row_tiles = tiles[start:start + columns]
        height = max(len(rows) for _, rows in row_tiles)
        if out:
            out += [blank * total_width] * gap
        for y in range(height):
            line = b""
            for i in range(columns):
                if i:
                    line += blank * gap
                if i < len(row_tiles) and y < len(row_tiles[i][1]):
                    line += row_tiles[i][1][y]
                else:
                    line += blank * width
            out.append(line)
    write_png(output, total_width, out)


if __name__ == "__main__":
    main()
