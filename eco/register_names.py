#!/usr/bin/env python3
# ============================================================================
# register_names.py
# Registers of a netlist renamed by a register map
# ============================================================================

import re
import sys

netlist_path, map_path = sys.argv[1], sys.argv[2]

names = {}
with open(map_path) as file:
    for number, line in enumerate(file, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            sys.exit(f"register_names: {map_path}:{number}: cannot read '{line}'")
        names[words[0]] = words[1]

# A register's instance is its RTL name, an escaped identifier, with the
# register kind appended by synthesis ($_DFFE_PP_ and the like).
instance = re.compile(r"^(\s*\w+\s+)\\(\S+?)(\$_\w+_)?\s+(\()", re.M)
found = set()


def rename(match):
    rtl_name = match.group(2)
    if rtl_name not in names:
        return match.group(0)
    found.add(rtl_name)
    return f"{match.group(1)}{names[rtl_name]} {match.group(4)}"


with open(netlist_path) as file:
    text = instance.sub(rename, file.read())
missing = sorted(set(names) - found)
if missing:
    sys.exit(f"register_names: {len(missing)} registers of {map_path} not in {netlist_path}: {', '.join(missing[:4])}")
sys.stdout.write(text)
