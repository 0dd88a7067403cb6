#!/usr/bin/env python3
# ============================================================================
# changed_layers.py
# Routing and via layers whose wiring differs between two layouts
# ============================================================================

import re
import sys
from collections import Counter

start_path, final_path = sys.argv[1], sys.argv[2]


def wiring(path):
    """Each signal net's wiring as a multiset of (layer, segment text)."""
    with open(path) as file:
        text = file.read()
    begin = text.find("\nNETS ")
    end = text.find("\nEND NETS", begin)
    if begin < 0 or end < 0:
        sys.exit(f"changed_layers: no NETS section in {path}")
    nets = {}
    for statement in text[begin:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        segments = Counter()
        if routed >= 0:
            for segment in re.split(r"\+ ROUTED|NEW", statement[routed:])[1:]:
                words = segment.split()
                if words:
                    layer = words[0]
                    segments[(layer, " ".join(words[1:]))] += 1
                    # A via is named after the last point of its segment.
                    via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", segment.strip())
                    if via and via.group(1) not in ("RECT", "MASK", "VIRTUAL"):
                        segments[("via " + via.group(1), " ".join(words[1:]))] += 1
        nets[name] = segments
    return nets


start = wiring(start_path)
final = wiring(final_path)
changed_nets = [name for name in final if start.get(name) != final[name]]
changed_nets += [name for name in start if name not in final]
layers = Counter()
for name in changed_nets:
    before = start.get(name, Counter())
    after = final.get(name, Counter())
    for key in (before - after) + (after - before):
        layers[key[0]] += 1
print(f"changed_layers: {len(changed_nets)} nets with other wiring of {len(final)}")
for layer in sorted(layers):
    print(f"{layer:10s} {layers[layer]:6d} segments added or removed")
