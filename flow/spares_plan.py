#!/usr/bin/env python3
"""Spare cell clusters for release 1.3, from the cells of the release 1.2 database."""
import argparse
import math
import re
import sys

# One cluster, in placement order (widest first)
CLUSTER = [
    ("dff", "DFFHQNx2_ASAP7_75t_L"),
    ("xor2", "XOR2x2_ASAP7_75t_L"),
    ("nand2", "NAND2x2_ASAP7_75t_L"),
    ("nor2", "NOR2x2_ASAP7_75t_L"),
    ("ao22", "AO22x2_ASAP7_75t_L"),
    ("aoi21", "AOI21x1_ASAP7_75t_L"),
    ("oai21", "OAI21x1_ASAP7_75t_L"),
    ("buf", "BUFx4_ASAP7_75t_L"),
    ("ao21", "AO21x2_ASAP7_75t_L"),
    ("oa21", "OA21x2_ASAP7_75t_L"),
    ("and2", "AND2x2_ASAP7_75t_L"),
    ("or2", "OR2x2_ASAP7_75t_L"),
    ("inv", "INVx2_ASAP7_75t_L"),
]
TIES_PER_CLUSTER = 2
TIE_CELL = "TIELOx1_ASAP7_75t_L"

BASE_CLUSTERS = 52

# Registers that a fix is likeliest to touch, with extra clusters beside them
KEY_GROUPS = [
    ("config_regs", "u_config", r"^u_config\.(?!(read_drop_count|replay_count|stale_ack_count))", 2),
    ("read_drop_count", "u_config", r"^u_config\.read_drop_count", 1),
    ("replay_count", "u_config", r"^u_config\.replay_count", 1),
    ("stale_ack_count", "u_config", r"^u_config\.stale_ack_count", 1),
    ("flit_drop_count", "u_pcie_ingress", r"^u_pcie_ingress\.stat_flit_drop", 1),
    ("event_drop_count", "u_rx_events", r"^u_rx_events\.stat_event_drop", 1),
    ("deficit_calendar", "u_scheduler", r"^u_scheduler\.(deficit|calendar|credit)", 3),
    ("ack_unit", "u_ack_unit", r"^u_ack_unit\.", 2),
]

# Window of each cluster, centred on its target and snapped to rows
WINDOW_WIDTH = 10.8
WINDOW_ROWS = 16
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


def read_cells(path):
    cells = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"spares_plan: cannot read line: {line.rstrip()}")
            name, master, x, y, register, clock_net, root = fields
            cells.append({"name": name, "master": master, "x": float(x), "y": float(y),
                          "register": register == "1", "clock_net": clock_net, "root": root,
                          "unit": name.split(".")[0] if "." in name else None})
    if not cells:
        sys.exit(f"spares_plan: {path} lists no cells")
    return cells


def kmeans(points, count):
    # Start from evenly spaced ranks along x, so that clusters follow density
    ordered = sorted(points)
    centres = [ordered[(2 * i + 1) * len(ordered) // (2 * count)] for i in range(count)]
    for _ in range(30):
        groups = [[] for _ in centres]
        for p in points:
            nearest = min(range(len(centres)), key=lambda i: (abs(p[0] - centres[i][0]) + abs(p[1] - centres[i][1]), i))
            groups[nearest].append(p)
        moved = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else c
                 for g, c in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def medoid(points, centre):
    return min(points, key=lambda p: (abs(p[0] - centre[0]) + abs(p[1] - centre[1]), p))


def apportion(weights, total):
    exact = {key: total * value / sum(weights.values()) for key, value in weights.items()}
    shares = {key: int(value) for key, value in exact.items()}
    order = sorted(exact, key=lambda key: (-(exact[key] - shares[key]), key))
    for key in order[:total - sum(shares.values())]:
        shares[key] += 1
    return shares


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    units = {}
    for cell in cells:
        if cell["unit"] and cell["unit"].startswith("u_"):
            units.setdefault(cell["unit"], []).append(cell)
    counts = {unit: len(members) for unit, members in units.items()}
    base = apportion(counts, BASE_CLUSTERS)

    clusters = []
    for unit in sorted(units):
        points = sorted((c["x"], c["y"]) for c in units[unit])
        for centre in kmeans(points, base[unit]) if base[unit] else []:
            clusters.append({"unit": unit, "reason": "unit", "target": medoid(points, centre)})
    for group, unit, pattern, count in KEY_GROUPS:
        registers = sorted((c["x"], c["y"]) for c in cells if c["register"] and re.match(pattern, c["name"]))
        if len(registers) < count:
            sys.exit(f"spares_plan: group {group} matches {len(registers)} registers")
        for centre in kmeans(registers, count):
            clusters.append({"unit": unit, "reason": group, "target": medoid(registers, centre)})
    clusters.sort(key=lambda c: (c["target"][1], c["target"][0]))

    # Each spare flop is clocked from the nearest ungated register of its unit
    for index, cluster in enumerate(clusters):
        cluster["name"] = f"spare_{index:02d}"
        clocked = [c for c in units[cluster["unit"]] if c["register"] and c["root"].startswith("clk_")]
        nearest = min(clocked, key=lambda c: (manhattan((c["x"], c["y"]), cluster["target"]), c["name"]))
        cluster["clock_net"] = nearest["clock_net"]
        cluster["clock_root"] = nearest["root"]
        x, y = cluster["target"]
        row = round(y / ROW_HEIGHT - WINDOW_ROWS / 2)
        x1 = round((x - WINDOW_WIDTH / 2) / SITE_WIDTH) * SITE_WIDTH
        cluster["window"] = (x1, row * ROW_HEIGHT, x1 + WINDOW_WIDTH, (row + WINDOW_ROWS) * ROW_HEIGHT)

    with open(args.plan, "w") as stream:
        stream.write("# Written by flow/spares_plan.py from the cells of the release 1.2 database\n")
        stream.write("# cluster\tunit\treason\tx_um\ty_um\twindow_um\tclock_net\tclock_root\n")
        for cluster in clusters:
            window = " ".join(f"{value:.3f}" for value in cluster["window"])
            stream.write("\t".join([cluster["name"], cluster["unit"], cluster["reason"],
                                    f"{cluster['target'][0]:.3f}", f"{cluster['target'][1]:.3f}", window,
                                    cluster["clock_net"], cluster["clock_root"]]) + "\n")
        for function, master in CLUSTER:
            stream.write(f"cell\t{function}\t{master}\n")
        stream.write(f"tie\t{TIES_PER_CLUSTER}\t{TIE_CELL}\n")

    # Counts, area and distances, for the specification
    logic = [c for c in cells]
    with open(args.report, "w") as stream:
        stream.write("# Written by flow/spares_plan.py\n")
        stream.write(f"logic cells {len(logic)}\n")
        stream.write(f"clusters {len(clusters)}, {len(CLUSTER)} spare cells and {TIES_PER_CLUSTER} tie cells each\n")
        stream.write(f"spare cells {len(clusters) * len(CLUSTER)}, tie cells {len(clusters) * TIES_PER_CLUSTER}\n")
        stream.write("unit\tcells\tregisters\tclusters\tmax_um\tp95_um\n")
        for unit in sorted(units, key=lambda u: -counts[u]):
            targets = [c["target"] for c in clusters if c["unit"] == unit]
            registers = [(c["x"], c["y"]) for c in units[unit] if c["register"]]
            distances = sorted(min(manhattan(r, t) for t in (c["target"] for c in clusters)) for r in registers)
            top = f"{distances[-1]:.1f}" if distances else "-"
            p95 = f"{distances[int(0.95 * (len(distances) - 1))]:.1f}" if distances else "-"
            stream.write(f"{unit}\t{counts[unit]}\t{len(registers)}\t{len(targets)}\t{top}\t{p95}\n")
        stream.write("group\tregisters\tclusters\tmax_um\tp95_um\n")
        for group, unit, pattern, count in KEY_GROUPS:
            registers = [(c["x"], c["y"]) for c in cells if c["register"] and re.match(pattern, c["name"])]
            distances = sorted(min(manhattan(r, c["target"]) for c in clusters) for r in registers)
            stream.write(f"{group}\t{len(registers)}\t{count}\t{distances[-1]:.1f}\t"
                         f"{distances[int(0.95 * (len(distances) - 1))]:.1f}\n")
        roots = {}
        for cluster in clusters:
            roots[cluster["clock_root"]] = roots.get(cluster["clock_root"], 0) + 1
        stream.write("spare flops by clock: " + ", ".join(f"{k} {v}" for k, v in sorted(roots.items())) + "\n")


if __name__ == "__main__":
    main()
