# Congestion picture from the gcell map

import sys

import numpy

map_file, picture_file = sys.argv[1:3]
PIXELS_PER_MICRON = 8
OUTLINE = 3

# Colour bands by the larger of a gcell's horizontal and vertical loads, from below 50% to full
BANDS = [
    (0.5, (20, 30, 90)),
    (0.7, (30, 90, 180)),
    (0.8, (0, 160, 120)),
    (0.9, (150, 200, 0)),
    (1.0, (255, 160, 0)),
]
FULL = (230, 0, 0)
NO_TRACK = (48, 48, 48)
MACRO = (255, 255, 255)
WINDOW = (255, 0, 255)


def colour(load):
    if load is None:
        return NO_TRACK
    for limit, rgb in BANDS:
        if load < limit:
            return rgb
    return FULL


# Read the map
die = None
macros = []
windows = []
gcells = []
with open(map_file) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            box = [float(value) for value in fields[1:5]]
            if kind == "die" and len(fields) == 5:
                die = box
            elif kind == "macro" and len(fields) == 5:
                macros.append(box)
            elif kind == "window" and len(fields) == 5:
                windows.append(box)
            elif kind == "gcell" and len(fields) == 7:
                loads = [None if value == "-" else float(value) for value in fields[5:7]]
                known = [load for load in loads if load is not None]
                gcells.append((box, max(known) if known else None))
            else:
                raise ValueError(kind)
        except ValueError:
            sys.exit(f"congestion picture: line {number} of {map_file} is not understood: {line.strip()}")
if die is None or not gcells:
    sys.exit(f"congestion picture: {map_file} has no die or no gcells")
print(f"congestion picture: {len(gcells)} gcells, {len(macros)} macros, {len(windows)} window boxes")

# Map microns to pixels, north up
width = int(round((die[2] - die[0]) * PIXELS_PER_MICRON))
height = int(round((die[3] - die[1]) * PIXELS_PER_MICRON))
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(box):
    left = int(round((box[0] - die[0]) * PIXELS_PER_MICRON))
    right = int(round((box[2] - die[0]) * PIXELS_PER_MICRON))
    top = height - int(round((box[3] - die[1]) * PIXELS_PER_MICRON))
    bottom = height - int(round((box[1] - die[1]) * PIXELS_PER_MICRON))
    return max(left, 0), min(right, width), max(top, 0), min(bottom, height)


def outline(box, rgb):
    left, right, top, bottom = pixels(box)
    image[top:top + OUTLINE, left:right] = rgb
    image[bottom - OUTLINE:bottom, left:right] = rgb
    image[top:bottom, left:left + OUTLINE] = rgb
    image[top:bottom, right - OUTLINE:right] = rgb


# Fill the gcells, then draw the macros and the windows over them
for box, load in gcells:
    left, right, top, bottom = pixels(box)
    image[top:bottom, left:right] = colour(load)
for box in macros:
    outline(box, MACRO)
for box in windows:
    outline(box, WINDOW)

# Write a plain PPM, which the picture tool reduces to the committed PNG
with open(picture_file, "wb") as picture:
    picture.write(f"P6 {width} {height} 255\n".encode())
    picture.write(image.tobytes())
print(f"congestion picture: {width} x {height} pixels written to {picture_file}")
