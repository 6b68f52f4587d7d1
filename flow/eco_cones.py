#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones of the registers whose logic changed.

Both synthesized netlists are read, and every net is given a structural
signature whose leaves are register and macro outputs, input ports and tie
cells. An endpoint (a register, clock gate or macro input, or an output port)
changed when its signature differs. Each changed endpoint gets the new
netlist's cone, copied gate by gate until it meets a net that the old netlist
also has, with the same signature, and that the routed database still holds
under that name. The plan is a tab-separated list for flow/eco_patch.tcl.
"""

import argparse
import collections
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def db_name(token):
    """A Verilog identifier as the database names it."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        widths = {}
        for kind, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M):
            bits = [name]
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
            widths[name] = bits
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in pattern.findall(body):
            if master in ("wire", "input", "output", "assign"):
                continue
            if master not in directions:
                sys.exit(f"eco_cones: {master} is in no LEF")
            instance = db_name(name)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", pins, re.S):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [db_name(bit.strip()) for bit in value.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif re.match(r"^\d+'[bh]", value):
                    sys.exit(f"eco_cones: constant on {instance}/{pin}")
                else:
                    connections[pin] = db_name(value)
            self.cells[instance] = (master, connections)
            for pin, net in connections.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = directions[master].get(base)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {base}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.directions = directions
        self.memo = {}

    def is_input_pin(self, master, pin):
        return self.directions[master][re.sub(r"\[\d+\]$", "", pin)] != "output"

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in self.inputs:
                self.memo[top] = f"port {top}"
                stack.pop()
                continue
            if top not in self.driver:
                sys.exit(f"eco_cones: net {top} has no driver")
            instance, out_pin = self.driver[top]
            master, connections = self.cells[instance]
            if SEQUENTIAL.match(master):
                self.memo[top] = f"reg {instance} {out_pin}"
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[top] = f"tie {master[:5]}"
                stack.pop()
                continue
            inputs = sorted((pin, value) for pin, value in connections.items() if self.is_input_pin(master, pin))
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + " " + out_pin + " " + " ".join(f"{pin}={self.memo[value]}" for pin, value in inputs)
            self.memo[top] = "gate " + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        points = {}
        for instance, (master, connections) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in connections.items():
                if pin in ("CLK",) or not self.is_input_pin(master, pin):
                    continue
                points[(instance, pin)] = net
        for port in self.outputs:
            points[("-", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--db-nets", required=True, help="signal net names of the database, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True,
                        help="registers that the change names, one base name a line")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    db_nets = set(line.rstrip("\n") for line in open(args.db_nets))
    if not db_nets:
        sys.exit("eco_cones: no database nets read")

    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    if added or removed:
        for key in added:
            print(f"eco_cones: endpoint {key[0]}/{key[1]} is new", file=sys.stderr)
        for key in removed:
            print(f"eco_cones: endpoint {key[0]}/{key[1]} is gone", file=sys.stderr)
        sys.exit("eco_cones: the change adds or removes registers, which this ECO does not do")

    # Yosys numbers its internal names across the whole design, so ABC maps
    # modules that the change did not touch a little differently too. Only
    # the registers that the change names get new cones; the equivalence
    # check of the final netlist against the new one proves the rest.
    named = set(line.split("#")[0].strip() for line in open(args.registers)) - {""}
    if not named:
        sys.exit("eco_cones: no registers named")

    def base_name(instance):
        return re.sub(r"(\\\[\d+\\\])?_reg$", "", instance)

    different = sorted(key for key in new_points
                       if new.signature(new_points[key]) != old.signature(old_points[key]))
    changed = [key for key in different if base_name(key[0]) in named]
    unmatched = named - set(base_name(key[0]) for key in changed)
    if unmatched:
        sys.exit("eco_cones: no changed register input for " + " ".join(sorted(unmatched)))
    if any(key[0] == "-" for key in changed):
        sys.exit("eco_cones: an output port changed, which this ECO does not do")

    # Old nets by signature, for reuse. The input ports are a set, whose
    # order changes with Python's string hashing from run to run, so they
    # are taken in sorted order and the first net of a signature repeats.
    reusable = {}
    for net in list(old.driver) + sorted(old.inputs):
        if net in db_nets:
            reusable.setdefault(old.signature(net), net)

    plan = []
    made = {}
    counts = collections.Counter()

    def source(net):
        """A reference to a database net that carries the new netlist's net."""
        if net in made:
            return made[net]
        signature = new.signature(net)
        kind = signature.split()[0]
        if kind == "port":
            reference = f"port:{net}"
            counts["port leaves"] += 1
        elif kind == "reg":
            _, instance, pin = signature.split()
            reference = f"pin:{instance}:{pin}"
            counts["register leaves"] += 1
        elif signature in reusable:
            reference = f"net:{reusable[signature]}"
            counts["reused nets"] += 1
        else:
            instance, out_pin = new.driver[net]
            master, connections = new.cells[instance]
            index = len([line for line in plan if line[0] == "cell"])
            cell = f"{args.prefix}_g{index}"
            reference = f"new:{args.prefix}_n{index}"
            made[net] = reference
            plan.append(("cell", cell, master, instance))
            plan.append(("pin", cell, out_pin, reference))
            for pin, value in sorted(connections.items()):
                if pin != out_pin and new.is_input_pin(master, pin):
                    plan.append(("pin", cell, pin, source(value)))
            counts["cells"] += 1
            return reference
        made[net] = reference
        return reference

    for instance, pin in changed:
        plan.append(("endpoint", instance, pin, source(new_points[(instance, pin)])))

    with open(args.plan, "w") as stream:
        stream.write(f"# Written by flow/eco_cones.py: {args.new} against {args.old}\n")
        for line in plan:
            stream.write("\t".join(line) + "\n")

    groups = collections.Counter(base_name(instance) for instance, _ in changed)
    with open(args.report, "w") as stream:
        stream.write(f"# Written by flow/eco_cones.py: {args.new} against {args.old}\n")
        stream.write(f"endpoints compared {len(new_points)}, mapped differently {len(different)}, "
                     f"named by the change and patched {len(changed)}\n")
        for group, count in sorted(groups.items()):
            stream.write(f"  {count:4d}  {group}\n")
        stream.write(f"cells to add {counts['cells']}\n")
        stream.write(f"nets reused {counts['reused nets']}, register leaves {counts['register leaves']}, "
                     f"port leaves {counts['port leaves']}\n")
        masters = collections.Counter(line[2] for line in plan if line[0] == "cell")
        for master, count in sorted(masters.items()):
            stream.write(f"  {count:4d}  {master}\n")
    sys.stdout.write(open(args.report).read())


if __name__ == "__main__":
    main()
