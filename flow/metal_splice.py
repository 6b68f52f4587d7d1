"""Metal-only fix: the wires of the changed nets, from the scratch route's DEF,
into the patched database. The encoder calls follow the DEF reader's."""
import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--routed-def", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"metal_splice: {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, args.patch)
block = db.getChip().getBlock()
tech = db.getTech()

changed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
text = open(args.routed_def).read()
nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
if not nets:
    fail("no NETS section in the routed DEF")
entries = {}
for entry in re.findall(r"^    - .*?;\s*$", nets.group(1), re.M | re.S):
    entries[re.match(r"    - (\S+)", entry).group(1).replace("\\", "")] = entry

token_pattern = re.compile(r"\(\s*[^()]*\)|[^\s()]+")
copied = 0
for name in changed:
    net = block.findNet(name)
    if net is None:
        fail(f"{name} is not in the patched database")
    if net.getWire() is not None:
        fail(f"{name} still has wires in the patched database")
    if name not in entries:
        fail(f"{name} is not in the routed DEF")
    split = re.search(r"\+ ROUTED ", entries[name])
    if not split:
        if net.getITermCount() + net.getBTermCount() > 1:
            fail(f"{name} has no wires in the routed DEF")
        continue

    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    body = entries[name][split.start():].rstrip().rstrip(";")
    for element in re.split(r"\+ ROUTED |\bNEW ", body)[1:]:
        tokens = token_pattern.findall(element)
        layer = tech.findLayer(tokens[0])
        if layer is None:
            fail(f"{name}: unknown layer {tokens[0]}")
        encoder.newPath(layer, "ROUTED")
        x = y = None
        rect_next = False
        for token in tokens[1:]:
            if token.startswith("("):
                values = token[1:-1].split()
                if rect_next:
                    encoder.addRect(*(int(value) for value in values))
                    rect_next = False
                    continue
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]), 0)
                else:
                    encoder.addPoint(x, y)
            elif token == "RECT":
                rect_next = True
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                    continue
                via = block.findVia(token)
                if via is None:
                    fail(f"{name}: via {token} is neither a technology nor a block via")
                encoder.addVia(via)
    encoder.end()
    copied += 1

odb.write_db(db, args.out)
print(f"wires of {copied} changed nets copied")
