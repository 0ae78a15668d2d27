"""Shrink a layout picture by an integer factor, averaging each block of
pixels, for the run records under runs/.

The flow's small picture is drawn at a low resolution, where the viewer
leaves out the top's standard cells; a shrunk copy of the large picture
keeps them.

    $PYTHON_EXE scripts/shrink_png.py IN.png OUT.png FACTOR
"""

import sys

from klayout.lay import PixelBuffer


def shrink(src, dst, factor):
    image = PixelBuffer.read_png(src)
    width, height = image.width() // factor, image.height() // factor
    if width == 0 or height == 0:
        raise SystemExit(f"{src}: {image.width()} x {image.height()} pixels, too small for {factor}")
    out = PixelBuffer(width, height)
    count = factor * factor
    for y in range(height):
        for x in range(width):
            sums = [0, 0, 0]
            for dy in range(factor):
                for dx in range(factor):
                    p = image.pixel(x * factor + dx, y * factor + dy)
                    sums[0] += (p >> 16) & 0xFF
                    sums[1] += (p >> 8) & 0xFF
                    sums[2] += p & 0xFF
            r, g, b = (s // count for s in sums)
            out.set_pixel(x, y, 0xFF000000 | (r << 16) | (g << 8) | b)
    out.write_png(dst)
    print(f"{dst}: {width} x {height} pixels from {src}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    shrink(sys.argv[1], sys.argv[2], int(sys.argv[3]))
