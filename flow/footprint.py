# ============================================================================
# footprint.py
# Footprint of the block abstract and bump sites
# ============================================================================
"""Write the footprint of a block's LEF abstract and bump sites, compare it
with a release's footprint, or plant a case's edit in copies of its inputs.

    footprint.py write LEF SITES [--release TEXT] [--out FILE]
    footprint.py check LEF SITES REFERENCE --out FILE
    footprint.py move CASE LEF TOML

SITES is --sites DEF (the bump sites that flow/bump_sites.py draws on that
floorplan) or --sources TOML (power sources as bump_sites.py prints them).
"""

import argparse
import collections
import os
import re
import shlex
import sys
import tomllib

# The bump sites come from flow/bump_sites.py itself, imported without a
# bytecode cache so that no file lands in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sites


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- LEF abstract
HEADER_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
MACRO_KEYS  = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS    = ("DIRECTION", "USE", "SHAPE")


def number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


def read_lef(path):
    """Items of the footprint, and the OBS shapes by layer."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    items = []
    obstructions = collections.Counter()
    context = ["top"]
    macro = pin = layer = None
    pins = {}
    ended = False

    for count, text in enumerate(lines, 1):
        words = text.split("#")[0].split()
        if not words:
            continue

        def refuse():
            raise Unreadable(f"{path}:{count}: statement not understood in {context[-1]}: {text.strip()}")

        if ended:
            refuse()
        simple = words[-1] == ";"
        body = words[:-1] if simple else words
        key = body[0] if body else ";"
        where = context[-1]

        if where == "top":
            if simple and key in HEADER_KEYS and len(body) == 2:
                items.append(f"lef {key} {body[1]}")
            elif not simple and body == ["UNITS"]:
                context.append("units")
            elif not simple and key == "MACRO" and len(body) == 2 and macro is None:
                macro = body[1]
                context.append("macro")
            elif not simple and body == ["END", "LIBRARY"] and macro is not None:
                ended = True
            else:
                refuse()

        elif where == "units":
            if simple and body[:2] == ["DATABASE", "MICRONS"] and len(body) == 3 and number(body[2]):
                items.append(f"lef UNITS {' '.join(body)}")
            elif not simple and body == ["END", "UNITS"]:
                context.pop()
            else:
                refuse()

        elif where == "macro":
            if simple and key in MACRO_KEYS and len(body) > 1:
                items.append(f"macro {macro} {' '.join(body)}")
            elif not simple and key == "PIN" and len(body) == 2 and body[1] not in pins:
                pin = body[1]
                pins[pin] = {"ports": 0}
                context.append("pin")
            elif not simple and body == ["OBS"]:
                context.append("obs")
            elif not simple and body == ["END", macro]:
                context.pop()
            else:
                refuse()

        elif where == "pin":
            if simple and key in PIN_KEYS and len(body) == 2 and key not in pins[pin]:
                pins[pin][key] = body[1]
            elif not simple and body == ["PORT"]:
                pins[pin]["ports"] += 1
                layer = None
                context.append("port")
            elif not simple and body == ["END", pin]:
                context.pop()
            else:
                refuse()

        elif where == "port":
            if simple and key == "LAYER" and len(body) == 2:
                layer = body[1]
            elif simple and key == "RECT" and len(body) == 5 and layer and all(map(number, body[1:])):
                items.append(f"pin {pin} LAYER {layer} RECT {' '.join(body[1:])}")
            elif not simple and body == ["END"]:
                context.pop()
            else:
                refuse()

        elif where == "obs":
            if simple and key == "LAYER" and len(body) == 2:
                layer = body[1]
            elif simple and key == "RECT" and len(body) == 5 and layer and all(map(number, body[1:])):
                obstructions[layer] += 1
            elif not simple and body == ["END"]:
                context.pop()
            else:
                refuse()

    if not ended:
        raise Unreadable(f"{path}: no END LIBRARY, the file is cut short or holds no macro")
    if not pins:
        raise Unreadable(f"{path}: macro {macro} has no pins")

    # ORIGIN 0 0 is the default, which the abstract writer leaves out.
    if not any(item.startswith(f"macro {macro} ORIGIN ") for item in items):
        items.append(f"macro {macro} ORIGIN 0 0")
    for name, pin_items in pins.items():
        described = " ".join(f"{key} {pin_items[key]}" for key in PIN_KEYS if key in pin_items)
        items.append(f"pin {name} {described} PORTS {pin_items['ports']}".replace("  ", " "))
    return items, obstructions


# ---------------------------------------------------------------- bump sites
def drawn_sources(path):
    """The power sources that flow/bump_sites.py draws on a floorplan DEF."""
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    try:
        die, keepout, straps, _ = bump_sites.read_def(path)
    except SystemExit as error:
        raise Unreadable(str(error))
    return bump_sites.sources(bump_sites.plan(die, keepout, straps))


def read_sources(text, path):
    """One item per bump site: its net, layer and centre."""
    try:
        config = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    sources = config.get("power", config).get("sources")
    if not sources:
        raise Unreadable(f"{path}: no power sources")

    items = []
    size = len(bump_sites.POINTS)
    for net, points in sources.items():
        if not points or len(points) % size:
            raise Unreadable(f"{path}: {net} has no sources, or not {size} points a site")
        for start in range(0, len(points), size):
            site = points[start:start + size]
            if len({(point[0], point[1]) for point in site}) != 1:
                raise Unreadable(f"{path}: {net} site {site} is not on one strap")
            layer, x, y = site[size // 2]
            items.append(f"bump {net} {layer} {x:.3f} {y:.3f}")
    return items


def footprint(lef, sites, sources):
    items, obstructions = read_lef(lef)
    if sites:
        items += read_sources(drawn_sources(sites), sites)
    else:
        try:
            text = open(sources).read()
        except OSError as error:
            raise Unreadable(f"cannot read {sources}: {error.strerror}")
        items += read_sources(text, sources)
    return sorted(items, key=natural), obstructions


def natural(line):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", line)]


def write(path, items, origin):
    command = shlex.join(["python3", "flow/footprint.py"] + sys.argv[1:])
    with open(path, "w") as out:
        out.write(f"# Generated from {origin} by: {command}\n")
        out.write("# Kinds: lef, macro, pin (description, then each port shape), bump (net, layer, x, y)\n")
        out.write("".join(item + "\n" for item in items))


def summary(items):
    kinds = collections.Counter(item.split()[0] for item in items)
    shapes = sum(" RECT " in item for item in items)
    nets = collections.Counter(item.split()[1] for item in items if item.startswith("bump "))
    bumps = " and ".join(f"{count} {net}" for net, count in sorted(nets.items()))
    size = next((item.split(" SIZE ")[1] for item in items if item.startswith("macro ") and " SIZE " in item), "no size")
    return f"SIZE {size}, {kinds['pin'] - shapes} pins with {shapes} port shapes, {bumps} bump sites"


# ---------------------------------------------------------------- comparison
def read_reference(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# Generated from "):
        raise Unreadable(f"{path}: no header naming its origin")
    items = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    strange = [line for line in items if line.split()[0] not in ("lef", "macro", "pin", "bump")]
    if strange:
        raise Unreadable(f"{path}: item not understood: {strange[0]}")
    kinds = {item.split()[0] for item in items}
    if not {"macro", "pin", "bump"} <= kinds:
        raise Unreadable(f"{path}: no macro, pins or bump sites")
    return items


def check(arguments):
    items, obstructions = footprint(arguments.lef, arguments.sites, arguments.sources)
    write(arguments.out, items, "this build")
    reference = read_reference(arguments.reference)

    layers = " ".join(obstructions)
    print(f"INFO  footprint of this build written to {arguments.out}")
    print(f"INFO  OBS left out of the compare: {sum(obstructions.values())} shapes on {layers or 'no layer'}")

    built = collections.Counter(items)
    kept = collections.Counter(reference)
    lost = kept - built
    added = built - kept
    differences = sorted([("-", item) for item in lost.elements()] + [("+", item) for item in added.elements()],
                         key=lambda entry: (natural(entry[1]), entry[0]))
    if not differences:
        print(f"PASS  footprint: {summary(items)}, identical to {arguments.reference}")
        return 0
    counted = f"{len(differences)} items differ" if len(differences) > 1 else "1 item differs"
    print(f"FAIL  footprint: {counted} from {arguments.reference} "
          f"(- reference, + this build), the first {min(len(differences), 10)}:")
    for sign, item in differences[:10]:
        print(f"  {sign} {item}")
    return 1


# ---------------------------------------------------------------- bad cases
def shifted(value, delta):
    text = f"{float(value) + delta:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def move_pin(path, name, dx, dy):
    lines = open(path).read().split("\n")
    inside = False
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", name]:
            inside = True
        elif words == ["END", name]:
            break
        elif inside and words[:1] == ["RECT"] and words[-1] == ";":
            x0, y0, x1, y1 = words[1:5]
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = (f"{indent}RECT  {shifted(x0, dx)} {shifted(y0, dy)} "
                            f"{shifted(x1, dx)} {shifted(y1, dy)} ;")
            open(path, "w").write("\n".join(lines))
            return f"pin {name}: {' '.join(words[1:5])} -> {' '.join(lines[index].split()[1:5])}"
    raise Unreadable(f"{path}: no RECT of pin {name}")


def move_bump(path, net, x, y, dx, dy):
    config = tomllib.loads(open(path).read())
    sources = config.get("power", config).get("sources", {})
    points = sources.get(net, [])
    size = len(bump_sites.POINTS)
    for start in range(0, len(points), size):
        centre = points[start + size // 2]
        if abs(centre[1] - x) < 0.0005 and abs(centre[2] - y) < 0.0005:
            for point in points[start:start + size]:
                point[1] = round(point[1] + dx, 3)
                point[2] = round(point[2] + dy, 3)
            with open(path, "w") as out:
                for source_net, source_points in sources.items():
                    listed = ", ".join(f'["{p[0]}", {p[1]:.3f}, {p[2]:.3f}]' for p in source_points)
                    out.write(f"sources.{source_net} = [{listed}]\n")
            return f"bump {net} ({x}, {y}) moved by ({dx}, {dy})"
    raise Unreadable(f"{path}: no {net} site at ({x}, {y})")


def move(arguments):
    edits = [line.split() for line in open(arguments.case) if line.strip() and not line.startswith("#")]
    if not edits:
        raise Unreadable(f"{arguments.case}: no edit")
    for edit in edits:
        if edit[0] == "pin" and len(edit) == 4:
            print(move_pin(arguments.lef, edit[1], float(edit[2]), float(edit[3])))
        elif edit[0] == "bump" and len(edit) == 6:
            print(move_bump(arguments.toml, edit[1], *map(float, edit[2:])))
        else:
            raise Unreadable(f"{arguments.case}: edit not understood: {' '.join(edit)}")
    return 0


# ---------------------------------------------------------------- command line
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("lef")
        given = command.add_mutually_exclusive_group(required=True)
        given.add_argument("--sites")
        given.add_argument("--sources")
        if name == "write":
            command.add_argument("--release")
            command.add_argument("--out", default="/dev/stdout")
        else:
            command.add_argument("reference")
            command.add_argument("--out", required=True)
    command = commands.add_parser("move")
    command.add_argument("case")
    command.add_argument("lef")
    command.add_argument("toml")
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            items, _ = footprint(arguments.lef, arguments.sites, arguments.sources)
            origin = f"release {arguments.release}" if arguments.release else "this build"
            write(arguments.out, items, origin)
            target = "" if arguments.out == "/dev/stdout" else f" to {arguments.out}"
            print(f"footprint: {summary(items)} written{target}", file=sys.stderr)
            return 0
        if arguments.command == "check":
            return check(arguments)
        return move(arguments)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        action = "plant the case" if arguments.command == "move" else "check"
        print(f"FAIL  footprint: could not {action}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
