# Spare cell picture: the spare groups over the placed cells of a layout

import os
import re
import sys

import numpy

def_file, picture_file = sys.argv[1:3]
lef_files = os.environ["CELL_LEFS"].split()
prefix = os.environ["SPARE_PREFIX"]
region_groups = sum(int(spec.split()[1]) for spec in os.environ["SPARE_REGIONS"].split(";") if spec.strip())
PIXELS_PER_MICRON = 8
CELL = (70, 90, 120)
MACRO = (255, 255, 255)
LATTICE = (255, 40, 40)
REGION = (255, 210, 0)

# Cell sizes from the LEF files
sizes = {}
for lef in lef_files:
    master = None
    with open(lef) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[master] = (float(fields[1]), float(fields[3].rstrip(";")))
                master = None

# Die and placed components from the DEF
die = None
units = None
components = []
in_components = False
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [numbers[0], numbers[1], numbers[2], numbers[3]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
if die is None or units is None or not components:
    sys.exit(f"spare picture: {def_file} has no die, units or placed components")
die = [value / units for value in die]

width = int(round((die[2] - die[0]) * PIXELS_PER_MICRON))
height = int(round((die[3] - die[1]) * PIXELS_PER_MICRON))
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def fill(box, rgb, grow=0):
    left = max(int(round((box[0] - die[0]) * PIXELS_PER_MICRON)) - grow, 0)
    right = min(int(round((box[2] - die[0]) * PIXELS_PER_MICRON)) + grow, width)
    top = max(height - int(round((box[3] - die[1]) * PIXELS_PER_MICRON)) - grow, 0)
    bottom = min(height - int(round((box[1] - die[1]) * PIXELS_PER_MICRON)) + grow, height)
    image[top:bottom, left:right] = rgb


def box_of(x, y, master, orient):
    if master not in sizes:
        sys.exit(f"spare picture: no size for {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


# Function cells, macros, then the spare groups drawn larger on top
group = re.compile(rf"^{re.escape(prefix)}_g(\d+)_")
groups = {}
skipped = ("TAPCELL", "FILLER", "DECAP")
for name, master, x, y, orient in components:
    match = group.match(name)
    if match:
        groups.setdefault(int(match.group(1)), []).append(box_of(x, y, master, orient))
    elif master.startswith("fakeram"):
        fill(box_of(x, y, master, orient), MACRO)
    elif not master.startswith(skipped):
        fill(box_of(x, y, master, orient), CELL)
for number, boxes in sorted(groups.items()):
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    fill(box, REGION if number < region_groups else LATTICE, grow=6)
print(f"spare picture: {len(groups)} groups ({region_groups} in regions), {len(components)} placed components")

with open(picture_file, "wb") as picture:
    picture.write(f"P6 {width} {height} 255\n".encode())
    picture.write(image.tobytes())
