#!/usr/bin/env python3
# Layout picture scaling

import sys

import numpy
from klayout import lay


def block_means(pixels, size, axis):
    starts = (numpy.arange(size) * pixels.shape[axis]) // size
    sums = numpy.add.reduceat(pixels, starts, axis=axis)
    counts = numpy.diff(numpy.append(starts, pixels.shape[axis]))
    shape = [1, 1, 1]
    shape[axis] = size
    return sums / counts.reshape(shape)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_image.py SOURCE.png TARGET.png WIDTH")
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the picture as 32-bit ARGB words behind an 8-byte size header
    buffer = lay.PixelBuffer.read_png(source)
    source_width, source_height = buffer.width(), buffer.height()
    if width >= source_width:
        sys.exit(f"scale_image: {source} is {source_width} px wide, not wider than {width}")
    words = numpy.frombuffer(buffer.to_bytes()[8:], dtype="<u4")
    pixels = words.view(numpy.uint8).reshape(source_height, source_width, 4).astype(numpy.float64)
    print(f"scale_image: read {source}, {source_width} x {source_height} px")

    # Average each block of source pixels, so that thin wires fade rather than vanish
    height = round(source_height * width / source_width)
    scaled = block_means(block_means(pixels, height, 0), width, 1)

    # Round every channel to a multiple of 8. The averaged cell texture has so many shades that the
    # slice picture would otherwise stay near 450 kB at 900 px.
    scaled = numpy.clip(numpy.rint(scaled / 8) * 8, 0, 255).astype(numpy.uint8)

    # Write the scaled picture with the header that from_bytes expects
    header = numpy.array([width, height], dtype="<u4").tobytes()
    result = lay.PixelBuffer.from_bytes(header + scaled.tobytes())
    result.write_png(target)
    print(f"scale_image: wrote {target}, {width} x {height} px")


if __name__ == "__main__":
    main()
