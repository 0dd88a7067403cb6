# ============================================================================
# eqcheck_netlist.py
# Layout netlist without physical cells and scan outputs
# ============================================================================
# Usage: python3 tools/eqcheck_netlist.py IN.v OUT.v [REGISTERS [MOVES]]
# Taps and fillers have no logic view, and the scan outputs, which the RTL
# ties low, are taken off both designs for the comparison. REGISTERS maps an
# RTL register to the layout cell that holds it (a metal-only change builds
# registers in spare flops, whose names the base layers fix); each such cell
# takes its register's name, which guides eqcheck's search for pairs.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# A bad case's pin moves: lines 'CELL PIN NET' after the map, given as a
# fourth argument
if len(sys.argv) > 4:
    for line in open(sys.argv[4]):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit("eqcheck_netlist: cannot read '%s' in %s" % (line.strip(), sys.argv[4]))
        cell, pin, net = words
        pattern = re.compile(r"(^\s*\w+\s+%s\s*\((?:[^;]*?))\.%s\([^)]*\)" % (re.escape(cell), pin), re.M | re.S)
        text, count = pattern.subn(lambda match: "%s.%s(%s)" % (match.group(1), pin, net), text, count=1)
        if count != 1:
            sys.exit("eqcheck_netlist: no pin %s/%s in %s" % (cell, pin, source))
    print("eqcheck_netlist: pins moved by %s" % sys.argv[4])

if len(sys.argv) > 3:
    registers = {}
    for line in open(sys.argv[3]):
        words = line.split("#")[0].split()
        if len(words) == 2:
            registers[words[1]] = words[0]
        elif words:
            sys.exit("eqcheck_netlist: cannot read '%s' in %s" % (line.strip(), sys.argv[3]))
    renamed = 0
    for cell, register in registers.items():
        text, count = re.subn(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(cell),
                              lambda match: "%s\\%s$_DFF_P_ %s" % (match.group(1), register, match.group(2).strip()),
                              text, count=1, flags=re.M)
        renamed += count
    if renamed != len(registers):
        sys.exit("eqcheck_netlist: %d of the %d cells of %s are not in %s" % (len(registers) - renamed, len(registers), sys.argv[3], source))
    print("eqcheck_netlist: %d cells take their RTL register's name" % renamed)

physical = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\((?:[^;]*?)\);\s*$", re.M | re.S)
text, removed = physical.subn("", text)

# The port list and its declaration, and the buffers' nets keep their names.
text = re.sub(r"(module\s+smap\s*\()([^;]*?)\);",
              lambda match: match.group(1) + re.sub(r",\s*scan_out\b", "", match.group(2)) + ");",
              text, count=1, flags=re.S)
text, declarations = re.subn(r"^\s*output\s+\[15:0\]\s+scan_out\s*;\s*$", "  wire [15:0] scan_out;", text, flags=re.M)
if declarations != 1:
    sys.exit("eqcheck_netlist: no scan_out declaration in %s" % source)

open(target, "w").write(text)
print("eqcheck_netlist: %d physical cells and the scan_out port removed" % removed)
