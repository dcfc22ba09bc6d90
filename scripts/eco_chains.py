#!/usr/bin/env python3
# Scan chain list after a metal-only change

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain list of the start layout")
parser.add_argument("--patch", required=True, help="the change's spare pin list")
parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Read the patch: a spare flop's QN net that becomes a chain flop's SI puts the spare ahead of that flop
records = []
for line in open(args.patch):
    if line.strip() and not line.lstrip().startswith("#"):
        records.append(line.rstrip("\n").split("\t"))
spare = re.compile(re.escape(args.prefix) + r"_g\d+_")
drivers = {net: inst for inst, pin, net in records if spare.match(inst) and pin == "QN"}
inserts = {}
for inst, pin, net in records:
    if pin == "SI" and not spare.match(inst):
        if net not in drivers:
            sys.exit("eco_chains: %s/SI moves to %s, which no spare flop drives" % (inst, net))
        inserts[inst] = drivers[net]
joined = {inst for inst, pin, net in records if spare.match(inst) and pin == "SI"}
if joined != set(inserts.values()):
    sys.exit("eco_chains: spares with SI joined %s, spares put ahead of a chain flop %s"
             % (sorted(joined), sorted(inserts.values())))

# Put each spare ahead of its flop, and number the chains again
header = []
chains = {}
for line in open(args.chains):
    if line.startswith("#") or not line.strip():
        header.append(line.rstrip("\n"))
        continue
    chain, position, instance, inverted = line.split()
    chains.setdefault(int(chain), []).append(instance)
placed = set()
for chain, members in chains.items():
    for index in range(len(members) - 1, -1, -1):
        name = members[index].replace("\\", "")
        if name in inserts:
            members.insert(index, inserts[name])
            placed.add(name)
missing = set(inserts) - placed
if missing:
    sys.exit("eco_chains: not in any chain: %s" % " ".join(sorted(missing)))

with open(args.output, "w") as out:
    out.write("# Written by scripts/eco_chains.py from the chain list of the start layout and %s\n" % args.patch)
    for line in header:
        out.write(line + "\n")
    for chain in sorted(chains):
        for position, instance in enumerate(chains[chain]):
            out.write("%d %d %s %d\n" % (chain, position, instance, position % 2))
for flop, spare_flop in sorted(inserts.items()):
    print("eco_chains: %s put ahead of %s" % (spare_flop, flop))
