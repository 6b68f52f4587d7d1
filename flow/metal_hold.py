#!/usr/bin/env python3
"""Scratch DEF for a metal-only fix's route: every net but the changed ones
moves to SPECIALNETS with its wiring as special wires, so the router takes
it as fixed and can neither rip it up nor move it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
parser.add_argument("--changed", required=True)
parser.add_argument("--blockages", help="routing blockages from earlier rounds: layer x1 y1 x2 y2 per line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"metal_hold: {message}")


# Default wire widths in microns
widths = {}
layer = None
for line in open(args.lef):
    match = re.match(r"\s*LAYER\s+(\S+)", line)
    if match:
        layer = match.group(1)
        continue
    match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
    if match and layer and layer not in widths:
        widths[layer] = float(match.group(1))
    if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
        layer = None

changed = {line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")}
text = open(args.def_in).read()

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no UNITS line")
units = int(units.group(1))

nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
special_match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.M | re.S)
if not nets_match or not special_match:
    fail("no NETS or SPECIALNETS section")

entries = re.findall(r"^    - .*?;\s*$", nets_match.group(2), re.M | re.S)
if len(entries) != int(nets_match.group(1)):
    fail(f"read {len(entries)} nets, the section says {nets_match.group(1)}")

token_pattern = re.compile(r"\(\s*[^()]*\)|[^\s()]+")


def held_wiring(name, body):
    """Regular wiring to special wiring with explicit extensions"""
    out = []
    for element in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
        tokens = token_pattern.findall(element)
        layer = tokens[0]
        if layer not in widths:
            fail(f"{name}: unknown layer {layer}")
        width = int(round(widths[layer] * units))
        x = y = None
        previous = None
        for token in tokens[1:]:
            if token in ("TAPER", ";", "+"):
                continue
            if token.startswith("("):
                values = token[1:-1].split()
                if x is not None and previous == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in values)
                    out.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                    previous = None
                    continue
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if previous is not None:
                    out.append(f"NEW {layer} {width} ( {previous[0]} {previous[1]} {previous[2]} ) "
                               f"( {new_x} {new_y} {extension} )")
                x, y = new_x, new_y
                previous = (x, y, extension)
                continue
            if token == "RECT":
                previous = "RECT"
                continue
            if token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                fail(f"{name}: {token} is not handled")
            # A via at the current point
            if x is None:
                fail(f"{name}: via {token} without a point")
            out.append(f"NEW {layer} 0 ( {x} {y} ) {token}")
            previous = (x, y, width // 2)
    return out


kept = []
held = []
for entry in entries:
    head = re.match(r"    - (\S+)", entry).group(1)
    name = head.replace("\\", "")
    if name in changed or head in changed:
        kept.append(entry)
        continue
    split = re.search(r"\n\s*\+ ROUTED ", entry)
    if not split:
        # An unrouted net (one pin, or none) holds nothing
        held.append(entry)
        continue
    # A special net takes no rule; the widths are written out
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry[:split.start()])
    wiring = held_wiring(name, entry[split.start():].rstrip().rstrip(";"))
    paths = [line for line in wiring if line.startswith("NEW ")]
    rects = [line for line in wiring if line.startswith("+ RECT ")]
    lines = [header]
    if paths:
        lines.append("      + ROUTED " + paths[0][4:])
        lines.extend("      " + line for line in paths[1:])
    lines.extend("      " + line for line in rects)
    held.append("\n".join(lines) + " ;")

found = {re.match(r"    - (\S+)", entry).group(1).replace("\\", "") for entry in kept}
missing = changed - found
if missing:
    fail(f"changed nets not in the DEF: {' '.join(sorted(missing))}")

special_body = special_match.group(2) + "\n".join(held) + "\n"
special_count = int(special_match.group(1)) + len(held)
text = (text[:special_match.start()] + f"SPECIALNETS {special_count} ;\n" + special_body + "END SPECIALNETS\n"
        + text[special_match.end():])
nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
text = (text[:nets_match.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
        + text[nets_match.end():])
# Routing blockages where an earlier round came too close to a held shape
blockages = []
if args.blockages:
    for line in open(args.blockages):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5 or fields[0] not in widths:
            fail(f"unreadable blockage: {line.strip()}")
        blockages.append(f"    - LAYER {fields[0]} RECT ( {fields[1]} {fields[2]} ) ( {fields[3]} {fields[4]} ) ;")
if blockages:
    section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.M | re.S)
    if section:
        text = (text[:section.start()] + f"BLOCKAGES {int(section.group(1)) + len(blockages)} ;\n" + section.group(2)
                + "\n".join(blockages) + "\nEND BLOCKAGES\n" + text[section.end():])
    else:
        nets_start = re.search(r"^SPECIALNETS ", text, re.M).start()
        text = (text[:nets_start] + f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n\n"
                + text[nets_start:])

open(args.out, "w").write(text)
print(f"{len(held)} nets held as special wiring, {len(kept)} nets left to route, {len(blockages)} routing blockages")
