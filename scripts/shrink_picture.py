# Picture shrinking
# Reads an 8-bit RGB or RGBA PNG from the flow's reports and writes it smaller, for runs/.

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"shrink_picture: {path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"shrink_picture: {path} is not an 8-bit RGB or RGBA PNG without interlace")
    channels = 3 if colour == 2 else 4
    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)

    # Undo the row filters
    for row in range(height):
        kind = rows[row, 0]
        line = rows[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, dtype=np.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                corner = previous[index - channels] if index >= channels else 0
                if kind == 1:
                    value = left
                elif kind == 3:
                    value = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    value = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + value) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


# Average blocks of pixels
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
print(f"shrink_picture: reading {source}")
image = read_png(source)
height = image.shape[0] // factor * factor
width = image.shape[1] // factor * factor
blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
write_png(target, blocks.mean(axis=(1, 3)).round().astype(np.uint8))
print(f"shrink_picture: wrote {target}, {width // factor} x {height // factor}")
