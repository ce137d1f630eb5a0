"""Small layout picture of a placed level: macros, cell density, keep-outs and signal pins.

Run inside OpenROAD's Python:  openroad -exit -no_init -python flow/scripts/picture.py ODB PNG
"""

import struct
import sys
import zlib

import odb

WIDTH = 900
BACKGROUND = (255, 255, 255)
MACRO = (150, 150, 160)
BLOCKAGE = (245, 215, 150)
CELLS = (40, 90, 170)
PIN = (200, 30, 30)
OUTLINE = (0, 0, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for pixel in pixels[y * width:(y + 1) * width] for v in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (WIDTH - 1) / (die.xMax() - die.xMin())
    height = int((die.yMax() - die.yMin()) * scale) + 1
    pixels = [BACKGROUND] * (WIDTH * height)

    def box(rect):
        x1 = int((rect.xMin() - die.xMin()) * scale)
        x2 = int((rect.xMax() - die.xMin()) * scale)
        y1 = height - 1 - int((rect.yMax() - die.yMin()) * scale)
        y2 = height - 1 - int((rect.yMin() - die.yMin()) * scale)
        return max(x1, 0), max(y1, 0), min(x2, WIDTH - 1), min(y2, height - 1)

    def fill(rect, colour):
        x1, y1, x2, y2 = box(rect)
        for y in range(y1, y2 + 1):
            pixels[y * WIDTH + x1:y * WIDTH + x2 + 1] = [colour] * (x2 - x1 + 1)

    def frame(rect, colour):
        x1, y1, x2, y2 = box(rect)
        for x in range(x1, x2 + 1):
            pixels[y1 * WIDTH + x] = pixels[y2 * WIDTH + x] = colour
        for y in range(y1, y2 + 1):
            pixels[y * WIDTH + x1] = pixels[y * WIDTH + x2] = colour

    for blockage in block.getBlockages():
        fill(blockage.getBBox(), BLOCKAGE)

    # Cell area per tile of 4 x 4 pixels, shaded from white to full colour
    tile = 4
    columns, rows = WIDTH // tile + 1, height // tile + 1
    density = [0.0] * (columns * rows)
    tile_area = (tile / scale) ** 2
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        rect = inst.getBBox()
        x = int(((rect.xMin() + rect.xMax()) / 2 - die.xMin()) * scale) // tile
        y = (height - 1 - int(((rect.yMin() + rect.yMax()) / 2 - die.yMin()) * scale)) // tile
        density[y * columns + x] += (rect.xMax() - rect.xMin()) * (rect.yMax() - rect.yMin()) / tile_area
    for index, share in enumerate(density):
        if share > 0:
            share = min(share / 0.8, 1.0)
            colour = tuple(int(b + (c - b) * share) for b, c in zip(BACKGROUND, CELLS))
            x, y = (index % columns) * tile, (index // columns) * tile
            for row in range(y, min(y + tile, height)):
                for column in range(x, min(x + tile, WIDTH)):
                    pixels[row * WIDTH + column] = colour

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO)
            frame(inst.getBBox(), OUTLINE)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                x1, y1, x2, y2 = box(shape)
                for y in range(max(y1 - 2, 0), min(y2 + 3, height)):
                    for x in range(max(x1 - 2, 0), min(x2 + 3, WIDTH)):
                        pixels[y * WIDTH + x] = PIN
    frame(die, OUTLINE)
    write_png(sys.argv[2], pixels, WIDTH, height)
    print(f"picture {sys.argv[2]}: {WIDTH} x {height} pixels")


main()
