#!/usr/bin/env python3
# Wires and cells of a metal-only change, against its start

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the start layout")
parser.add_argument("--end", required=True, help="DEF after the change")
parser.add_argument("--nets", required=True, help="nets that the change may route, one a line")
parser.add_argument("--clock-leaf", action="append", default=[], help="clock net that the change may route")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit("compare_wires: no %s section" % name)
    return match.group(1)


def entries(body):
    found = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        found[entry.split()[1].replace("\\", "")] = entry
    return found


def routing(entry):
    match = re.search(r"\+ ROUTED (.*?)(?=\s\+ |\s*;\s*$)", entry, re.S)
    return " ".join(match.group(1).split()) if match else ""


def shapes(route):
    # Take each path apart into its wire pieces, vias and rects, each with the masks that it draws on. A via
    # VIAab draws on Ma, the cut Va and Mb.
    found = set()
    for path in re.split(r"\bNEW\b", route):
        words = path.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        x = y = None
        last = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                point = (x, y) + tuple(int(value) for value in values[2:])
                if last is not None:
                    found.add(((layer,), "wire", min(last, point), max(last, point)))
                last = point
                index = close + 1
            elif words[index] == "RECT":
                found.add(((layer,), "rect", (x, y), tuple(int(value) for value in words[index + 2:index + 6])))
                index += 7
            elif words[index] == "TAPER":
                index += 1
            else:
                digits = re.match(r"VIA(\d)(\d)$", words[index])
                if not digits:
                    sys.exit("compare_wires: via %s not understood" % words[index])
                lower, upper = digits.groups()
                found.add((("M" + lower, "V" + lower, "M" + upper), words[index], (x, y), ()))
                layer = "M" + (upper if layer == "M" + lower else lower)
                last = (x, y)
                index += 1
    return found


def by_mask(found):
    counts = Counter()
    for masks, kind, *rest in found:
        for mask in masks:
            counts[mask] += 1
    return counts


def wire_by_layer(found):
    # Length in DEF units of the wire pieces, by metal layer
    lengths = Counter()
    for masks, kind, *rest in found:
        if kind == "wire":
            start, end = rest
            lengths[masks[0]] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    return lengths


def nets_of(text):
    found = {}
    for name, entry in entries(section(text, "NETS")).items():
        found[name] = entry
    return found


start_text = open(args.start).read()
end_text = open(args.end).read()
allowed = {line.strip() for line in open(args.nets) if line.strip()}
report = open(args.report, "w")
faults = []


def say(line):
    print(line)
    report.write(line + "\n")


# Compare every cell, fill and taps too: name, master, place and orientation
def cells(text):
    found = {}
    for entry in entries(section(text, "COMPONENTS")).values():
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        found[words[1].replace("\\", "")] = (words[2],) + (place.groups()[1:] if place else ())
    return found


start_cells = cells(start_text)
end_cells = cells(end_text)
added = sorted(set(end_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(end_cells))
changed_cells = sorted(name for name in set(start_cells) & set(end_cells) if start_cells[name] != end_cells[name])
say("cells: %d in the start, %d after, %d added, %d removed, %d moved or resized"
    % (len(start_cells), len(end_cells), len(added), len(removed), len(changed_cells)))
for name in (added + removed + changed_cells)[:20]:
    say("  cell %s: %s -> %s" % (name, start_cells.get(name), end_cells.get(name)))
if added or removed or changed_cells:
    faults.append("cells differ")

# Compare the power grid and the pins
for name in ("SPECIALNETS", "PINS"):
    if section(start_text, name) != section(end_text, name):
        faults.append("%s differ" % name)
        say("%s: differ" % name)
    else:
        say("%s: equal" % name)

# Compare every net's wire
start_nets = nets_of(start_text)
end_nets = nets_of(end_text)
rerouted = []
new = sorted(set(end_nets) - set(start_nets))
gone = sorted(set(start_nets) - set(end_nets))
if gone:
    faults.append("%d nets gone" % len(gone))
for name in sorted(set(start_nets) & set(end_nets)):
    if routing(start_nets[name]) != routing(end_nets[name]):
        rerouted.append(name)
clock_nets = [name for name, entry in start_nets.items() if "+ USE CLOCK" in entry]
clock_rerouted = [name for name in rerouted if name in clock_nets]
say("nets: %d in the start, %d new, %d gone, %d rerouted, %d of them clock nets (%s)"
    % (len(start_nets), len(new), len(gone), len(rerouted), len(clock_rerouted), " ".join(clock_rerouted) or "none"))
unexpected = [name for name in new + rerouted if name not in allowed]
for name in unexpected[:20]:
    say("  not a changed net of the patch: %s" % name)
if unexpected:
    faults.append("%d nets changed outside the patch" % len(unexpected))
wrong_clocks = [name for name in clock_rerouted if name not in args.clock_leaf]
if wrong_clocks:
    faults.append("clock nets rerouted: %s" % " ".join(wrong_clocks))
clock_same = len(clock_nets) - len(clock_rerouted)
say("clock nets: %d of %d keep the start's wiring" % (clock_same, len(clock_nets)))

# Count the shapes of the changed nets that the change takes out and puts in, by mask
removed_shapes = set()
added_shapes = set()
for name in rerouted + new:
    before = shapes(routing(start_nets[name])) if name in start_nets else set()
    after = shapes(routing(end_nets[name]))
    removed_shapes |= {(name,) + shape for shape in before - after}
    added_shapes |= {(name,) + shape for shape in after - before}
removed_counts = by_mask(shape[1:] for shape in removed_shapes)
added_counts = by_mask(shape[1:] for shape in added_shapes)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", end_text, re.M)
if not units:
    sys.exit("compare_wires: no UNITS DISTANCE MICRONS in %s" % args.end)
micron = float(units.group(1))
removed_wire = wire_by_layer(shape[1:] for shape in removed_shapes)
added_wire = wire_by_layer(shape[1:] for shape in added_shapes)
masks = sorted(set(removed_counts) | set(added_counts), key=lambda mask: (int(mask[1:]), mask[0] == "V"))
say("%-6s %8s %8s %10s %10s" % ("mask", "out", "in", "um out", "um in"))
for mask in masks:
    wire = ("%10.2f %10.2f" % (removed_wire[mask] / micron, added_wire[mask] / micron)) if mask[0] == "M" else ""
    say("%-6s %8d %8d %s" % (mask, removed_counts[mask], added_counts[mask], wire))
say("wire taken out %.2f um, put in %.2f um" % (sum(removed_wire.values()) / micron, sum(added_wire.values()) / micron))
say("masks that the change touches: %d (%s)" % (len(masks), " ".join(masks)))
say("nets rerouted or new: %d" % len(rerouted + new))
report.close()
if faults:
    print("FAIL  " + "; ".join(faults))
    sys.exit(1)
print("PASS  only the patch's nets changed, every cell is in its place")
