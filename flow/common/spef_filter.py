#!/usr/bin/env python3
"""Copy a SPEF without the nets that an ECO has changed since extraction,
and with their placement estimates in their place.

The ECO's sessions edit in turn and route once at the end. A session after
the first reads the last extraction for the nets that no session has
touched, and estimates the rest from placement. The touched nets are
given one name a line, as the database names them.

read_spef takes every net's parasitics from the file it reads: a net that
the file leaves out has none, and is timed without a wire, even where
estimate_parasitics ran before it. The estimates of the touched nets are
therefore written to a SPEF of their own (estimate_parasitics -spef_file)
and copied into the output here (--estimates), with their names written
out, since the two files number their names apart. A coupling capacitance
between a kept net and a touched one is kept as a capacitance to ground on
the kept net's node.

A last ECO round that puts a cell beside a pin (a delay cell beside a
register's input, a buffer beside a driver) leaves the routed wire where
it was, and only the pin at its end changes. --renames lists such pins,
one "old_cell old_pin new_cell new_pin" a line, and the net keeps its
extraction with the new cell's pin in the old one's place.
"""

import argparse
import re
import sys
from pathlib import Path

INDEX = re.compile(r"\*\d+")


def plain(name):
    """A net name without SPEF or database escapes, for comparison."""
    return name.replace("\\", "")


def read_name_map(line, names):
    """Add one name map line to names; False once the map has ended."""
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = fields[1]
        return True
    return False


def in_header(line, state, names, units):
    """Follow the header and the name map, one line at a time: True while
    the line belongs to them. state holds the part of the file reached."""
    if state[0] == "header":
        if line.startswith("*D_NET"):
            state[0] = "body"
            return False
        read_unit(line, units)
        if line.startswith("*NAME_MAP"):
            state[0] = "names"
        return True
    if state[0] == "names":
        if not line.strip() or read_name_map(line, names):
            return True
        state[0] = "body"
    return False


def node_net(node, names):
    """The plain net name of a node (NET:INDEX or NET), mapped or written."""
    net = node.split(":")[0]
    return plain(names.get(net, net))


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_unit(line, units):
    """Record a *C_UNIT or *R_UNIT line's scale in units."""
    fields = line.split()
    if len(fields) == 3 and fields[0] in ("*C_UNIT", "*R_UNIT"):
        if fields[2] not in UNITS:
            sys.exit(f"spef_filter.py: unread unit line: {line.strip()}")
        units[fields[0]] = float(fields[1]) * UNITS[fields[2]]


PIN = re.compile(r"(?<![\w\\])(\*\d+|[^\s*:]+):([^\s:]+)")


def read_renames(path):
    """Pins to rename: {(old cell, old pin): (new cell, new pin)}, plain."""
    renames = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"spef_filter.py: unread rename line: {line.strip()}")
        # The new cell is named as the extraction's name map names cells,
        # with its bus brackets escaped
        renames[(plain(fields[0]), plain(fields[1]))] = (re.sub(r"([\[\]])", r"\\\1", plain(fields[2])), fields[3])
    return renames


def rename_pins(line, names, renames, found):
    """The line with every listed pin written as its new cell's pin."""

    def swap(match):
        cell = plain(names.get(match.group(1), match.group(1)))
        key = (cell, plain(match.group(2)))
        if key not in renames:
            return match.group(0)
        found.add(key)
        new_cell, new_pin = renames[key]
        return f"{new_cell}:{new_pin}"

    return PIN.sub(swap, line)


def copy_extraction(spef, output, touched, units, renames=None):
    """Write the header, the name map and every untouched net of spef,
    with the listed pins renamed."""
    names = {}
    kept = dropped = grounded = 0
    state = ["header"]
    skipping = False
    in_caps = False
    found = set()
    with open(spef) as source:
        for line in source:
            if in_header(line, state, names, units):
                output.write(line)
                continue
            if renames and not skipping and not line.startswith("*D_NET"):
                line = rename_pins(line, names, renames, found)
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_filter.py: unread net line: {line.strip()}")
                skipping = node_net(fields[1], names) in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps:
                fields = line.split()
                # A coupling capacitance: index, node, other node, value
                if len(fields) == 4 and node_net(fields[2], names) in touched:
                    line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                    grounded += 1
            output.write(line)
    if kept == 0:
        sys.exit(f"spef_filter.py: no net of {spef} kept")
    if renames and len(found) != len(renames):
        missing = sorted(set(renames) - found)
        sys.exit(f"spef_filter.py: {len(missing)} pins to rename not found in kept nets, "
                 f"first {missing[0][0]}:{missing[0][1]}")
    return kept, dropped, grounded


def copy_estimates(spef, output, touched, units):
    """Write the touched nets of an estimate SPEF, with names written out,
    and its values in the units of the extraction's header."""
    names = {}
    state = ["header"]
    copying = False
    copied = set()
    own_units = {}
    part = ""
    scale = {}

    def unmap(match):
        key = match.group(0)
        if key not in names:
            sys.exit(f"spef_filter.py: {spef} uses {key}, which its name map lacks")
        return names[key]

    with open(spef) as source:
        for line in source:
            if in_header(line, state, names, own_units):
                continue
            if line.startswith("*D_NET"):
                if not scale:
                    for unit in ("*C_UNIT", "*R_UNIT"):
                        if unit not in units or unit not in own_units:
                            sys.exit(f"spef_filter.py: {unit} missing from a header")
                        scale[unit] = own_units[unit] / units[unit]
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_filter.py: unread net line in {spef}: {line.strip()}")
                net = node_net(fields[1], names)
                copying = net in touched
                if copying:
                    copied.add(net)
                    line = f"*D_NET {fields[1]} {float(fields[2]) * scale['*C_UNIT']:g}\n"
                part = ""
            elif copying and line.startswith("*"):
                part = line.split()[0]
                if part == "*L" or " *L " in line:
                    fields = line.split()
                    at = fields.index("*L") + 1
                    fields[at] = f"{float(fields[at]) * scale['*C_UNIT']:g}"
                    line = " ".join(fields) + "\n"
            elif copying and part in ("*CAP", "*RES") and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_filter.py: unread {part} line in {spef}: {line.strip()}")
                unit = "*C_UNIT" if part == "*CAP" else "*R_UNIT"
                fields[-1] = f"{float(fields[-1]) * scale[unit]:g}"
                line = " ".join(fields) + "\n"
            if copying:
                output.write(INDEX.sub(unmap, line))
                if line.startswith("*END"):
                    copying = False
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("touched")
    parser.add_argument("--estimates", help="SPEF of placement estimates for the touched nets")
    parser.add_argument("--renames", help="pins to rename, old cell, old pin, new cell and new pin a line")
    args = parser.parse_args()
    renames = read_renames(args.renames) if args.renames else None

    touched = {plain(line.strip()) for line in Path(args.touched).read_text().splitlines() if line.strip()}
    with open(args.output, "w") as output:
        units = {}
        kept, dropped, grounded = copy_extraction(args.spef, output, touched, units, renames)
        copied = set()
        if args.estimates:
            copied = copy_estimates(args.estimates, output, touched, units)
    message = f"step: {kept} nets kept from {args.spef}, {dropped} touched nets left to estimates"
    if args.estimates:
        message += f", {len(copied)} of {len(touched)} listed nets estimated in {args.estimates}"
        message += f", {grounded} couplings to them grounded"
    if renames:
        message += f", {len(renames)} pins renamed"
    print(message)


if __name__ == "__main__":
    main()
