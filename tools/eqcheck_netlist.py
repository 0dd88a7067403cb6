# ============================================================================
# eqcheck_netlist.py
# Layout netlist without physical cells and scan outputs
# ============================================================================
# Usage: python3 tools/eqcheck_netlist.py IN.v OUT.v
# Taps and fillers have no logic view, and the scan outputs, which the RTL
# ties low, are taken off both designs for the comparison.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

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
