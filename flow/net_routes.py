#!/usr/bin/env python3
# Routes of some nets, out of a DEF

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="file of net names, one a line")
parser.add_argument("--output", required=True)
args = parser.parse_args()

wanted = [line.strip() for line in open(args.nets) if line.strip()]
text = open(args.def_file).read()

# Keep the header up to the components, which names the design, its units and its vias
header = []
for line in text.splitlines():
    if re.match(r"\s*(COMPONENTS|PINS|NONDEFAULTRULES|SPECIALNETS|NETS|GROUPS|REGIONS|BLOCKAGES|ROWS?|TRACKS|GCELLGRID)\b", line):
        break
    header.append(line)
header = [line for line in header if not re.match(r"\s*(DIEAREA)\b", line)]

# Cut the NETS section into entries, each from its '- name' to its ';'
match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not match:
    sys.exit("net_routes: no NETS section in %s" % args.def_file)
entries = {}
for entry in re.findall(r"^\s*- .*?;\s*$", match.group(1), re.S | re.M):
    name = entry.split()[1]
    entries[name.replace("\\", "")] = entry

missing = [name for name in wanted if name not in entries]
if missing:
    sys.exit("net_routes: %d nets not in %s: %s" % (len(missing), args.def_file, " ".join(missing[:10])))
unrouted = [name for name in wanted if "+ ROUTED" not in entries[name]]
if unrouted:
    sys.exit("net_routes: %d nets have no route: %s" % (len(unrouted), " ".join(unrouted[:10])))

with open(args.output, "w") as out:
    out.write("\n".join(header) + "\n")
    out.write("NETS %d ;\n" % len(wanted))
    for name in wanted:
        out.write(entries[name].rstrip() + "\n")
    out.write("END NETS\n\nEND DESIGN\n")
print("net_routes: %d nets of %s written to %s" % (len(wanted), args.def_file, args.output))
