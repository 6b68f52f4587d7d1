#!/usr/bin/env python3
# Scan shift simulation of pts, generated from the netlist and the chain list
import argparse
import pathlib
import random
import re
import sys

CHAIN_COUNT = 16
WINDOW = 48
CLOCK_TO_OUTPUT_NS = 0.010
STATEMENT = re.compile(r'^ (\w+) (\\\S+ |\w+) ?\((.*?)\);$', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')
KIT_CELL = re.compile(r'^(\w+)_ASAP7_75t_(?:L|R|SL)$')
KIT_MODULE = re.compile(r'^module (\w+) \(([^)]*)\);\s*\n((?:\s*(?:input|output) [^;]*;\s*\n)+)', re.M)


def fail(message):
    sys.exit(f'scan_shift_sim: {message}')


def plain(name):
    return name[1:].rstrip() if name.startswith('\\') else name


def reference(name):
    return name if re.fullmatch(r'[A-Za-z_]\w*', name) else f'\\{name} '


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    instances = {}
    for cell, name, pins in STATEMENT.findall(text):
        instances[plain(name)] = (cell, dict(PIN.findall(pins)))
    if not instances:
        fail(f'{path} holds no cell instances')
    return text, instances


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith('#'):
            continue
        header = re.fullmatch(r'chain (\d+) domain (\w+) length (\d+) in (\S+) out (\S+)', line)
        if header:
            index, domain, length, scan_in, scan_out = header.groups()
            if int(index) != len(chains) or scan_in != f'scan_in[{index}]' or scan_out != f'scan_out[{index}]':
                fail(f'{path}:{number}: chain {index} out of order or on the wrong ports')
            chains.append({'domain': domain, 'length': int(length), 'flops': []})
        elif line.startswith('  ') and chains:
            chains[-1]['flops'].append(line.strip())
        else:
            fail(f'{path}:{number}: cannot read "{line}"')
    if len(chains) != CHAIN_COUNT:
        fail(f'{path} lists {len(chains)} chains, expected {CHAIN_COUNT}')
    for index, chain in enumerate(chains):
        if len(chain['flops']) != chain['length']:
            fail(f'{path}: chain {index} says length {chain["length"]} and lists {len(chain["flops"])} flops')
    return chains


# Netlist copy for Icarus
# The kit ships RVT models only, so every threshold flavour is simulated with
# its RVT twin. Flops get a wrapper with a small clock-to-output delay,
# because with zero delays a flop behind a clock gate or a deeper clock
# buffer would take its neighbour's new value in the same edge.
def prepare_netlist(netlist_path, kit_dir, out_dir):
    text, instances = read_netlist(netlist_path)
    flop_cells = set()

    def rename(match):
        kit = KIT_CELL.match(match.group(1))
        if not kit:
            return match.group(0)
        base = kit.group(1)
        if re.match(r'(DFF|SDF)', base):
            flop_cells.add(base)
            return f' {base}_ASAP7_75t_R_delayed '
        return f' {base}_ASAP7_75t_R '

    sim_text = re.sub(r'^ (\w+) (?=\\\S+ |\w+ ?\()', rename, text, flags=re.M)
    (out_dir / 'pts_sim.v').write_text(
        f'// Copy of {netlist_path} with kit cells renamed for simulation, written by scripts/scan_shift_sim.py\n'
        + sim_text)

    kit_text = (kit_dir / 'asap7sc7p5t_SEQ_RVT_TT_220101.v').read_text()
    ports = {}
    for module, port_list, declarations in KIT_MODULE.findall(kit_text):
        directions = {}
        for direction, names in re.findall(r'(input|output) ([^;]*);', declarations):
            for port in names.split(','):
                directions[port.strip()] = direction
        ports[module] = [(port.strip(), directions[port.strip()]) for port in port_list.split(',')]

    lines = ['// Kit flops with a clock-to-output delay, written by scripts/scan_shift_sim.py',
             '`timescale 1ns/1ps']
    for base in sorted(flop_cells):
        kit_name = f'{base}_ASAP7_75t_R'
        if kit_name not in ports:
            fail(f'no kit model for {kit_name}')
        names = [port for port, _ in ports[kit_name]]
        lines.append(f'module {kit_name}_delayed ({", ".join(names)});')
        for port, direction in ports[kit_name]:
            lines.append(f'  {direction} {port};')
        connections = []
        for port, direction in ports[kit_name]:
            if direction == 'output':
                lines.append(f'  wire {port}_cell;')
                connections.append(f'.{port}({port}_cell)')
            else:
                connections.append(f'.{port}({port})')
        lines.append(f'  {kit_name} u_cell ({", ".join(connections)});')
        for port, direction in ports[kit_name]:
            if direction == 'output':
                lines.append(f'  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;')
        lines.append('endmodule')
        lines.append('')
    (out_dir / 'flop_delays.v').write_text('\n'.join(lines))
    return instances


# Scan-in streams
# Each flop is checked in WINDOW shifts after the longest chain is full. Its
# values there form a code, and the streams are drawn until every chain
# position has a code of its own, so a flop found in any other position of
# any chain always shows.
def draw_streams(chains, edges):
    for seed in range(1, 100):
        generator = random.Random(seed)
        streams = [[generator.getrandbits(1) for _ in range(edges)] for _ in chains]
        longest = max(chain['length'] for chain in chains)
        codes = set()
        for index, chain in enumerate(chains):
            for position in range(chain['length']):
                inverted = 1 - position % 2
                code = tuple(streams[index][edge - 1 - position] ^ inverted
                             for edge in range(longest, longest + WINDOW))
                codes.add(code)
        if len(codes) == sum(chain['length'] for chain in chains):
            return streams
    fail('no seed gives every chain position a distinct code')


def write_checks(chains, instances, out_dir):
    listed = {}
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain['flops']):
            if name in listed:
                fail(f'{name} is listed in chain {listed[name][0]} and chain {index}')
            if name not in instances:
                fail(f'chain {index} position {position}: {name} is not in the netlist')
            if not instances[name][0].startswith('SDFH'):
                fail(f'chain {index} position {position}: {name} is a {instances[name][0]}, not a scan flop')
            listed[name] = (index, position)
    loose = [name for name, (cell, _) in instances.items() if cell.startswith('SDF') and name not in listed]
    if loose:
        fail(f'{len(loose)} scan flops of the netlist are in no listed chain, for example {loose[0]}')
    gates = sorted(name for name, (cell, _) in instances.items() if cell.startswith('ICG'))

    longest = max(chain['length'] for chain in chains)
    edges = longest + WINDOW - 1
    streams = draw_streams(chains, edges + 1)

    lines = ['// Chain data for tb/scan_shift_tb.sv, written by scripts/scan_shift_sim.py',
             f'localparam int CHAIN_COUNT = {CHAIN_COUNT};',
             f'localparam int LONGEST = {longest};',
             f'localparam int SHIFT_EDGES = {edges};',
             f'localparam int FLOP_COUNT = {len(listed)};',
             f'localparam int GATE_COUNT = {len(gates)};',
             '',
             'int chain_length [CHAIN_COUNT];',
             'logic [SHIFT_EDGES:0] stream [CHAIN_COUNT];',
             '',
             'task automatic load_chains();']
    for index, chain in enumerate(chains):
        bits = ''.join(str(bit) for bit in reversed(streams[index]))
        lines.append(f'  chain_length[{index}] = {chain["length"]};')
        lines.append(f"  stream[{index}] = {edges + 1}'b{bits};")
    lines += ['endtask', '', 'task automatic check_flops(input int edge_count);']
    for index, chain in enumerate(chains):
        for position, name in enumerate(chain['flops']):
            lines.append(f'  check_flop({index}, {position}, edge_count, dut.{reference(name)}.QN, "{name}");')
    lines += ['endtask', '', 'task automatic check_clock_gates();']
    for name in gates:
        lines.append(f'  check_gate(dut.{reference(name)}.SE, "{name}");')
    lines += ['endtask', '']
    (out_dir / 'scan_chains.svh').write_text('\n'.join(lines))
    print(f'scan shift: {len(chains)} chains, {len(listed)} flops, longest {longest}, '
          f'{len(gates)} clock gates, {edges} shifts')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains')
    parser.add_argument('--kit', required=True, help='folder of the kit cell models')
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist-only', action='store_true', help='write only the netlist copy and flop wrappers')
    arguments = parser.parse_args()

    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist, arguments.chains]:
        if path and not pathlib.Path(path).is_file():
            fail(f'{path} does not exist')
    instances = prepare_netlist(arguments.netlist, pathlib.Path(arguments.kit), out_dir)
    if arguments.netlist_only:
        return
    if not arguments.chains:
        fail('no chain list given')
    write_checks(read_chains(arguments.chains), instances, out_dir)


if __name__ == '__main__':
    main()
