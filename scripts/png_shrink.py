import argparse
import struct
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, required=True)
    parser.add_argument("--levels", type=int, default=256)
    options = parser.parse_args()
    factor = options.factor
    if factor < 1 or options.levels not in (2, 4, 8, 16, 32, 64, 128, 256):
        sys.exit("png_shrink: the factor must be at least 1 and the levels a power of 2 up to 256")

    picture = lay.PixelBuffer.read_png(options.source)
    width, height = picture.width(), picture.height()
    raw = picture.to_bytes()
    if len(raw) != 8 + 4 * width * height or struct.unpack("<II", raw[:8]) != (width, height):
        sys.exit(f"png_shrink: unexpected pixel layout in {options.source}")

    # each output pixel is the mean of a square of factor x factor input pixels, channel by channel
    columns, rows = width // factor, height // factor
    area = factor * factor
    # fewer levels per colour channel keep the averaged picture small once compressed; alpha stays
    step = 256 // options.levels
    out = bytearray(struct.pack("<II", columns, rows))
    stride = 4 * width
    for row in range(rows):
        sums = []
        for channel in range(4):
            total = [0] * width
            for line in range(row * factor, row * factor + factor):
                start = 8 + line * stride + channel
                total = [a + b for a, b in zip(total, raw[start:start + stride:4])]
            keep = step if channel < 3 else 1
            sums.append([sum(total[column * factor:column * factor + factor]) // area // keep * keep
                         for column in range(columns)])
        for column in range(columns):
            out += bytes((sums[0][column], sums[1][column], sums[2][column], sums[3][column]))

    small = lay.PixelBuffer.from_bytes(bytes(out))
    small.write_png(options.target)
    print(f"{options.target}: {columns} x {rows} pixels from {width} x {height}")


main()
