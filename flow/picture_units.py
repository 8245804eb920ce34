# ============================================================================
# picture_units.py : placed registers coloured by unit
# ============================================================================

import math
import struct
import sys
import zlib

# ---- colours -------------------------------------------------------------------
# The colours are fixed by unit, so that the pictures of both outlines agree.
# The three reset synchronizers share one colour.
UNIT_COLOURS = [
    ("u_xlate",       (0x1f, 0x5f, 0xd0)),
    ("u_tracker",     (0xf0, 0x7c, 0x00)),
    ("u_axi_mgr",     (0x1e, 0x9e, 0x2e)),
    ("u_regs",        (0xd6, 0x1e, 0x28)),
    ("u_cmd_fetch",   (0x8a, 0x3f, 0xc8)),
    ("u_cmd_exec",    (0x8c, 0x4a, 0x1c)),
    ("u_table_walk",  (0xf0, 0x5c, 0xc8)),
    ("u_redist_port", (0x9a, 0xa8, 0x00)),
    ("u_apb_if",      (0x00, 0xb8, 0xd8)),
    ("u_msi_in",      (0x10, 0x10, 0x10)),
    ("reset_sync",    (0xf8, 0xd8, 0x00)),
]
RESET_SYNCS = {"u_core_reset_sync", "u_por_reset_sync", "u_apb_reset_sync"}

SPARE_COLOUR     = (0xff, 0xff, 0xff)
LOGIC_COLOUR     = (0x40, 0x40, 0x40)
LOGIC_ALPHA      = 0.30
MACRO_FILL       = (0xd4, 0xd4, 0xd4)
MACRO_BORDER     = (0x78, 0x78, 0x78)
DIE_FILL         = (0xec, 0xec, 0xec)
DIE_BORDER       = (0x20, 0x20, 0x20)
PAGE             = (0xff, 0xff, 0xff)

# ---- sizes in pixels -------------------------------------------------------------
LONG_SIDE  = 700
MARGIN     = 10
KEY_SQUARE = 14
KEY_GAP    = 6
KEY_WIDTH  = KEY_SQUARE + 2 * MARGIN
MIN_SHARE  = 0.3

# ---- listing ---------------------------------------------------------------------
listing_path, picture_path = sys.argv[1], sys.argv[2]
macros = []
cells = {}
with open(listing_path) as listing:
    words = listing.readline().split()
    if len(words) != 10 or words[0] != "die" or words[5] != "core":
        sys.exit(f"picture_units: {listing_path} does not start with the die and core boxes")
    die = [float(value) for value in words[1:5]]
    for line in listing:
        words = line.split()
        box = tuple(float(value) for value in words[2:6])
        if words[0] == "macro":
            macros.append(box)
        else:
            unit = "reset_sync" if words[1] in RESET_SYNCS else words[1]
            cells.setdefault(unit, []).append(box)

unit_colour = dict(UNIT_COLOURS)
unknown = sorted(set(cells) - set(unit_colour) - {"spare", "logic"})
if unknown:
    sys.exit(f"picture_units: no colour for unit {', '.join(unknown)}")

# ---- canvas ----------------------------------------------------------------------
# Every pixel takes one colour of a small palette, which keeps the file
# small. A pixel shared by several units goes to the one that covers most
# of it.
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = min((LONG_SIDE - 2 * MARGIN) / die_height,
            (LONG_SIDE - 2 * MARGIN - KEY_WIDTH) / die_width)
width = math.ceil(die_width * scale) + 2 * MARGIN + KEY_WIDTH
height = math.ceil(die_height * scale) + 2 * MARGIN

palette = [PAGE]
pixels = bytearray(width * height)


def colour_index(colour):
    if colour not in palette:
        palette.append(colour)
    return palette.index(colour)


def to_pixels(box):
    x1, y1, x2, y2 = box
    return (MARGIN + (x1 - die[0]) * scale, MARGIN + (die[3] - y2) * scale,
            MARGIN + (x2 - die[0]) * scale, MARGIN + (die[3] - y1) * scale)


def fill(box, colour):
    x1, y1, x2, y2 = [round(value) for value in box]
    x1, x2 = max(0, x1), min(width, x2)
    run = bytes([colour_index(colour)]) * max(0, x2 - x1)
    for row in range(max(0, y1), min(height, y2)):
        pixels[row * width + x1:row * width + x2] = run


def framed(box, border, inside, thickness):
    fill(box, border)
    x1, y1, x2, y2 = [round(value) for value in box]
    fill((x1 + thickness, y1 + thickness, x2 - thickness, y2 - thickness), inside)


# ---- die and macros ----------------------------------------------------------------
framed(to_pixels(die), DIE_BORDER, DIE_FILL, 2)
for box in macros:
    framed(to_pixels(box), MACRO_BORDER, MACRO_FILL, 1)

# ---- cells ---------------------------------------------------------------------------
def coverage(boxes):
    shares = {}
    for box in boxes:
        x1, y1, x2, y2 = to_pixels(box)
        for row in range(max(0, int(y1)), min(height, math.ceil(y2))):
            cover_y = min(y2, row + 1) - max(y1, row)
            for column in range(max(0, int(x1)), min(width, math.ceil(x2))):
                cover_x = min(x2, column + 1) - max(x1, column)
                index = row * width + column
                shares[index] = shares.get(index, 0.0) + cover_x * cover_y
    return shares


logic_colour = tuple(round(ground + (ink - ground) * LOGIC_ALPHA)
                     for ground, ink in zip(DIE_FILL, LOGIC_COLOUR))
logic_index = colour_index(logic_colour)
for index, share in coverage(cells.get("logic", [])).items():
    if share >= MIN_SHARE:
        pixels[index] = logic_index

best = {}
groups = UNIT_COLOURS + [("spare", SPARE_COLOUR)]
for unit, colour in groups:
    for index, share in coverage(cells.get(unit, [])).items():
        if share >= MIN_SHARE and share > best.get(index, (0.0, 0))[0]:
            best[index] = (share, colour_index(colour))
for index, (_, colour) in best.items():
    pixels[index] = colour

# ---- colour key ------------------------------------------------------------------------
# The key lists the units from the top in the order of the printed table,
# followed by the spares.
key_x = width - MARGIN - KEY_SQUARE
key_y = MARGIN
for _, colour in groups:
    framed((key_x, key_y, key_x + KEY_SQUARE, key_y + KEY_SQUARE), DIE_BORDER, colour, 1)
    key_y += KEY_SQUARE + KEY_GAP

# ---- PNG -------------------------------------------------------------------------------
def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))


rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    picture.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))

# ---- colour table --------------------------------------------------------------------------
print(f"{'unit':<14} {'colour':<8} {'registers':>9}")
for unit, colour in UNIT_COLOURS:
    print(f"{unit:<14} #{bytes(colour).hex()} {len(cells.get(unit, [])):>9}")
print(f"{'spare':<14} #{bytes(SPARE_COLOUR).hex()} {len(cells.get('spare', [])):>9}")
print(f"{picture_path}: {width} x {height} pixels, {scale:.3f} pixels per um")
