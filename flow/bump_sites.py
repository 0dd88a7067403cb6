# ============================================================================
# bump_sites.py
# Bump sites of the supply straps, and their check
# ============================================================================
"""Print the power sources of the sign-off settings from a layout's DEF, or
check the sources of a settings file against that DEF.

    bump_sites.py DEF                 the [power] sources, as TOML
    bump_sites.py DEF --check TOML    exit 1 unless every site stands right
"""

import re
import sys
import tomllib

# ---------------------------------------------------------------- array
PITCH     = 32.4
COLUMNS   = 7
ROWS      = 4
PAD       = 16.0
POINTS    = (-5.0, 0.0, 5.0)
VSS_SHIFT = -5.4


def read_def(path):
    straps = {"M8": {}, "M9": {}}
    widths = {}
    die = keepout = None
    units = 1000
    net = None
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(v) / units for v in match.groups()]
        if re.match(r"^(SPECIALNETS|BLOCKAGES) ", line):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "BLOCKAGES":
            match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                keepout = [int(v) / units for v in match.groups()]
        if section == "SPECIALNETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for layer, width, x0, y0, x1, y1 in re.findall(
                    r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line):
                centre = int(x0) if layer == "M9" else int(y0)
                straps[layer].setdefault(net, set()).add(centre / units)
                widths[layer] = int(width) / units
    if die is None or keepout is None or not straps["M9"] or not straps["M8"]:
        sys.exit(f"bump_sites: FAIL {path} has no die, keep-out or M8 and M9 straps")
    return die, keepout, straps, widths


def overlaps(box, keepout):
    return box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]


def plan(die, keepout, straps):
    vdd = sorted(straps["M9"]["VDD"])
    rows_y = sorted(straps["M8"]["VDD"])
    column_x = [vdd[0] + PITCH * i for i in range(COLUMNS)]
    span = PITCH * (ROWS - 1)
    middle = (die[1] + die[3]) / 2
    first = min(rows_y, key=lambda y: abs(y + span / 2 - middle))
    sites = {"VDD": [], "VSS": []}
    for net, shift in (("VDD", 0.0), ("VSS", VSS_SHIFT)):
        for i in range(COLUMNS):
            for j in range(ROWS):
                x = round(column_x[i] + shift, 3)
                y = round(first + PITCH * j, 3)
                pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
                if not overlaps(pad, keepout):
                    sites[net].append((x, y))
    return sites


def sources(sites):
    lines = []
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {x:.2f}, {y + d:.2f}]' for x, y in sites[net] for d in POINTS)
        lines.append(f"sources.{net} = [{points}]")
    return "\n".join(lines)


def check(path, die, keepout, straps, widths):
    config = tomllib.load(open(path, "rb"))
    failed = 0
    for net in ("VDD", "VSS"):
        points = config.get("power", {}).get("sources", {}).get(net)
        if not points or len(points) % len(POINTS):
            print(f"FAIL  {net}: no sources, or not {len(POINTS)} points a site")
            failed += 1
            continue
        sites = [points[k:k + len(POINTS)] for k in range(0, len(points), len(POINTS))]
        misses = []
        for site in sites:
            xs = {p[1] for p in site}
            x = site[0][1]
            y = site[len(POINTS) // 2][2]
            if any(p[0] != "M9" for p in site) or len(xs) != 1:
                misses.append(f"({x}, {y}) not on one M9 strap")
                continue
            if not any(abs(x - strap) <= widths["M9"] / 2 for strap in straps["M9"][net]):
                misses.append(f"({x}, {y}) off every {net} M9 strap")
            if not any(abs(p[2] - strap) <= widths["M8"] / 2 for p in site for strap in straps["M8"][net]):
                misses.append(f"({x}, {y}) reaches no {net} M8 strap")
            if not all(die[0] <= p[1] <= die[2] and die[1] <= p[2] <= die[3] for p in site):
                misses.append(f"({x}, {y}) outside the die")
            if overlaps((x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2), keepout):
                misses.append(f"({x}, {y}) over the keep-out")
        verdict = "FAIL" if misses else "PASS"
        print(f"{verdict}  {net}: {len(sites)} sites{': ' + '; '.join(misses[:4]) if misses else ''}")
        failed += bool(misses)
    return failed


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        sys.exit(__doc__)
    die, keepout, straps, widths = read_def(sys.argv[1])
    if len(sys.argv) == 2:
        print(sources(plan(die, keepout, straps)))
        return
    sys.exit(1 if check(sys.argv[3], die, keepout, straps, widths) else 0)


if __name__ == "__main__":
    main()
