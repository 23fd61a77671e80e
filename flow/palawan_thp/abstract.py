#!/usr/bin/env python3
# abstract.py PARTITION_VIEWS FOLDER
# The global router takes an abstract's obstruction on M6 as a blockage of M7 as well, which leaves the top no
# track across the partitions. The top reads this copy without it, and its floorplan blocks M6 over each
# partition with an obstruction of its own.
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)

with open(os.path.join(source, "thp_partition.lef")) as handle:
    text = handle.read()
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstruction:
    sys.exit("abstract.py: no OBS section in the partition's abstract")
body, count = re.subn(r"    LAYER M6 ;\n(     RECT [^\n]*\n?)+", "", obstruction.group(1) + "\n")
if count != 1:
    sys.exit(f"abstract.py: expected one M6 obstruction, found {count}")
text = text[:obstruction.start(1)] + body.rstrip("\n") + text[obstruction.end(1):]
with open(os.path.join(target, "thp_partition.lef"), "w") as handle:
    handle.write(text)

for name in [f"thp_partition_{corner}.lib" for corner in ("slow", "typical", "fast")] + ["thp_partition_clock.txt"]:
    link = os.path.join(target, name)
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(os.path.relpath(os.path.join(source, name), target), link)
