# ============================================================================
# reset_cut.py
# Netlist with the reset pins cut from all but their synchronizers
# ============================================================================
# Usage: python3 tools/reset_cut.py IN.v OUT.v
#        python3 tools/reset_cut.py --leak PORT PREFIX IN.v OUT.v
#
# The first form writes a copy of the netlist in which each reset pin drives
# only the asynchronous clear of the two flops of its own synchronizer
# (u_<domain>_reset.meta_q and sync_q); every other load of the pin is tied
# high, which is the pin's idle value. Equal to the netlist under the
# functional constants, the copy shows that no other register pin depends on
# a reset pin in that mode.
#
# The second form writes a bad input for the proof: the data pin of the first
# register whose name starts with PREFIX is ANDed with PORT, so that it then
# depends on that reset pin.

import re
import sys

RESETS = {"core_rst_n": "core", "fh_rst_n": "fh", "ring_rst_n": "ring"}

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit("reset_cut: " + message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cut(text):
    synchronizers = {port: 0 for port in RESETS}
    cut_loads = {port: 0 for port in RESETS}

    def rewrite(match):
        indent, cell, name, body = match.groups()
        if cell == "module":
            return match.group(0)
        owner = None
        for port, domain in RESETS.items():
            if re.fullmatch(r"u_%s_reset\.(meta|sync)_q\$\S*" % domain, plain(name)):
                owner = port

        def pin(pin_match):
            pin_name, net = pin_match.group(1), pin_match.group(2).strip()
            if owner and pin_name == "RESETN":
                synchronizers[owner] += 1
                return ".RESETN(%s)" % owner
            if net in RESETS:
                cut_loads[net] += 1
                return ".%s(1'b1)" % pin_name
            return pin_match.group(0)

        return "%s%s %s (%s);" % (indent, cell, name, PIN.sub(pin, body))

    text = INSTANCE.sub(rewrite, text)
    for port in RESETS:
        if synchronizers[port] != 2:
            fail("%d synchronizer flops found for %s, not 2" % (synchronizers[port], port))
        if cut_loads[port] == 0:
            fail("%s drives nothing outside its synchronizer" % port)
    summary = ", ".join("%s %d" % (port, cut_loads[port]) for port in RESETS)
    return text, "reset_cut: loads tied high: " + summary


def leak(text, port, prefix):
    if port not in RESETS:
        fail("unknown reset pin %s" % port)
    for match in INSTANCE.finditer(text):
        indent, cell, name, body = match.groups()
        if cell == "module" or not plain(name).startswith(prefix):
            continue
        # An escaped name keeps the space that ends it.
        pins = dict((p, n.strip() + (" " if n.strip().startswith("\\") else "")) for p, n in PIN.findall(body))
        if "D" not in pins:
            continue
        new_body = PIN.sub(lambda m: ".D(reset_leak)" if m.group(1) == "D" else m.group(0), body)
        gate = ("%sAND2x2_ASAP7_75t_L reset_leak_gate (.A(%s),\n    .B(%s),\n    .Y(reset_leak));\n"
                % (indent, pins["D"], port))
        replacement = "%s%s %s (%s);" % (indent, cell, name, new_body)
        text = text[:match.start()] + replacement + "\n" + gate + text[match.end():]
        text = re.sub(r"(module\s+smap\s*\([^;]*\);)", r"\1\n  wire reset_leak;", text, count=1)
        return text, "reset_cut: %s data pin now ANDed with %s" % (plain(name), port)
    fail("no register with a data pin starts with %s" % prefix)


arguments = sys.argv[1:]
if len(arguments) == 5 and arguments[0] == "--leak":
    port, prefix, source, target = arguments[1:]
    result, message = leak(open(source).read(), port, prefix)
elif len(arguments) == 2:
    source, target = arguments
    result, message = cut(open(source).read())
else:
    fail("usage: reset_cut.py [--leak PORT PREFIX] IN.v OUT.v")
open(target, "w").write(result)
print(message)
