#!/usr/bin/env python3
# Bad netlists for the scan shift simulation: two flops of a chain swapped, a chain cut, or a clock gate shut
import argparse
import pathlib
import re
import sys


def statement(text, name):
    escaped = re.escape(name)
    pattern = rf'^ \w+ (?:\\{escaped} |{escaped}) ?\(.*?\);$'
    matches = list(re.finditer(pattern, text, re.M | re.S))
    if len(matches) != 1:
        sys.exit(f'{name}: found {len(matches)} instances in the netlist')
    return matches[0]


def pin(text, name, pin_name):
    found = re.search(rf'\.{pin_name}\(([^()]*)\)', statement(text, name).group(0))
    if not found:
        sys.exit(f'{name} has no pin {pin_name}')
    return found.group(1)


def connect(text, name, pin_name, net):
    match = statement(text, name)
    edited = re.sub(rf'\.{pin_name}\([^()]*\)', lambda _: f'.{pin_name}({net})', match.group(0))
    return text[:match.start()] + edited + text[match.end():]


def chain_flops(path, chain):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith('chain '):
            chains.append([])
        elif line.startswith('  ') and chains:
            chains[-1].append(line.strip())
    if chain >= len(chains):
        sys.exit(f'{path} has no chain {chain}')
    return chains[chain]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--swap', type=int, nargs=2, metavar='POSITION')
    parser.add_argument('--positions', help='file for the swapped positions')
    parser.add_argument('--cut', type=int, metavar='POSITION')
    parser.add_argument('--gate', metavar='INSTANCE')
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    flops = chain_flops(arguments.chains, arguments.chain)
    if not (arguments.swap or arguments.cut is not None or arguments.gate):
        sys.exit('give --swap, --cut or --gate')

    # The swap rewires SI pins, so it needs QN to SI links without buffers
    # around both positions. Hold repair puts buffers on some links, so each
    # position moves up to the next one with plain links on both sides.
    if arguments.swap:
        def plain(position):
            return all(pin(text, flops[index], 'SI') == pin(text, flops[index - 1], 'QN')
                       for index in (position, position + 1))

        first, second = sorted(arguments.swap)
        while first + 1 < len(flops) and not plain(first):
            first += 1
        second = max(second, first + 2)
        while second + 1 < len(flops) and not plain(second):
            second += 1
        if not 0 < first < second - 1 or second + 1 >= len(flops):
            sys.exit(f'chain {arguments.chain} has no two plain positions apart from {arguments.swap}')
        if arguments.positions:
            pathlib.Path(arguments.positions).write_text(f'{first} {second}\n')
        order = list(flops)
        order[first], order[second] = order[second], order[first]
        for position in [first, first + 1, second, second + 1]:
            text = connect(text, order[position], 'SI', pin(text, order[position - 1], 'QN'))
        print(f'chain {arguments.chain}: swapped {flops[first]} (position {first}) '
              f'and {flops[second]} (position {second})')

    # A cut feeds the flop its own output, as before stitching
    if arguments.cut is not None:
        name = flops[arguments.cut]
        text = connect(text, name, 'SI', pin(text, name, 'QN'))
        print(f'chain {arguments.chain}: cut before {name} (position {arguments.cut})')

    # With SE low the gate passes the clock only when its functional enable
    # happens to be 1
    if arguments.gate:
        text = connect(text, arguments.gate, 'SE', "1'b0")
        print(f'clock gate {arguments.gate}: SE tied low')

    pathlib.Path(arguments.out).write_text(text)


if __name__ == '__main__':
    main()
