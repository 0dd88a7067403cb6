#!/usr/bin/env python3
# ============================================================================
# metal_wires.py
# Routed length of the nets in a net report
# ============================================================================
# Usage: python3 flow/metal_wires.py DEF REPORT...
# Each report's first column names a net; a column wire_um is inserted after
# its second. The length is the sum of the routed segments' centre lines in
# the DEF, whose escapes are taken off the names. A net that is missing or
# has no routed segment fails.

import re
import sys

def_path, reports = sys.argv[1], sys.argv[2:]
wanted = set()
for report in reports:
    lines = [line for line in open(report).read().splitlines() if line.split() and not line.startswith("#")]
    for line in lines[1:]:
        wanted.add(line.split()[0])

text = open(def_path).read()
begin = text.find("\nNETS ")
end = text.find("\nEND NETS", begin)
if begin < 0 or end < 0:
    sys.exit(f"metal_wires: no NETS section in {def_path}")
lengths = {}
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for statement in text[begin:end].split(";"):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        continue
    name = words[1].replace("\\", "")
    if name not in wanted:
        continue
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    lengths[name] = total / units

missing = sorted(name for name in wanted if lengths.get(name, 0) <= 0)
if missing:
    sys.exit(f"metal_wires: {len(missing)} nets not routed in {def_path}: {', '.join(missing[:4])}")
for report in reports:
    lines = open(report).read().splitlines()
    out = []
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if number == 0:
            out.append(f"{words[0]:<28s} {words[1]:<22s} {'wire_um':>8s} " + " ".join(f"{w:>9s}" for w in words[2:]))
        else:
            out.append(f"{words[0]:<28s} {words[1]:<22s} {lengths[words[0]]:8.1f} " + " ".join(f"{w:>9s}" for w in words[2:]))
    open(report, "w").write("\n".join(out) + "\n")
print(f"metal_wires: {len(wanted)} nets measured in {def_path}")
