#!/usr/bin/env python3
# Ports of the hand-off views against the RTL top and the south pin order
import argparse
import json
import pathlib
import re
import sys

TOP = 'pts'
SOUTH_PREFIXES = ('phy_', 'rxt_', 'disp_', 'pcie_')
SUPPLIES = {'VDD': 'power', 'VSS': 'ground'}


class Unreadable(Exception):
    pass


def read(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise Unreadable('missing')
    return file.read_text()


def bits(name, first, last):
    if first is None:
        return [name]
    low, high = sorted((int(first), int(last)))
    return [f'{name}[{bit}]' for bit in range(low, high + 1)]


# pin_order.txt gives names only, so every direction comes from the RTL
def read_rtl(path):
    ports = {}
    state = 'before'
    for number, line in enumerate(read(path).splitlines(), 1):
        code = line.split('//')[0].strip()
        if state == 'before':
            if re.match(rf'module\s+{TOP}\b', code):
                state = 'parameters' if '#(' in code else 'ports'
            continue
        if state == 'parameters':
            if re.fullmatch(r'\)\s*\(', code):
                state = 'ports'
            continue
        if code == ');':
            return ports
        if not code:
            continue
        match = re.fullmatch(r'(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?', code)
        if not match:
            raise Unreadable(f'cannot read line {number}: "{line.strip()}"')
        direction, first, last, name = match.groups()
        for bit in bits(name, first, last):
            ports[bit] = direction
    raise Unreadable(f'no port list of module {TOP}')


def read_pin_order(path):
    pins = []
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        match = re.fullmatch(r'(\w+)(?:\[(\d+):(\d+)\])?', line)
        if not match or (match.group(2) and int(match.group(2)) > int(match.group(3))):
            raise Unreadable(f'cannot read line {number}: "{line}"')
        pins.extend(bits(*match.groups()))
    return pins


def read_clocks(path):
    try:
        return {clock['port'] for clock in json.loads(read(path))['clocks']}
    except (ValueError, KeyError, TypeError) as problem:
        raise Unreadable(f'no clock ports: {problem}')


def read_lef(path):
    ports, uses, supplies, south = {}, {}, {}, []
    pin = None
    in_macro = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0] == 'MACRO':
            in_macro = words[1:] == [TOP]
        elif not in_macro:
            continue
        elif pin is None and words[0] == 'PIN' and len(words) == 2:
            pin = {'name': words[1], 'direction': None, 'use': 'signal', 'boxes': []}
        elif pin is None:
            continue
        elif words[0] == 'END' and words[1:] == [pin['name']]:
            if pin['direction'] is None:
                raise Unreadable(f'pin {pin["name"]} has no DIRECTION (line {number})')
            if pin['use'] in ('power', 'ground'):
                supplies[pin['name']] = pin['use']
            else:
                ports[pin['name']] = pin['direction']
                uses[pin['name']] = pin['use']
                if any(box[1] == 0 for box in pin['boxes']):
                    south.append((min(box[0] for box in pin['boxes']), pin['name']))
            pin = None
        elif words[0] == 'DIRECTION' and len(words) == 2:
            pin['direction'] = words[1].lower()
        elif words[0] == 'USE' and len(words) == 2:
            pin['use'] = words[1].lower()
        elif words[0] == 'RECT' and len(words) == 5:
            pin['boxes'].append(tuple(float(value) for value in words[1:]))
        elif words[0] not in ('PORT', 'END', 'LAYER', 'SHAPE', 'CLASS') and not words[0].startswith('ANTENNA'):
            raise Unreadable(f'cannot read line {number} in pin {pin["name"]}: "{line.strip()}"')
    if pin is not None:
        raise Unreadable(f'pin {pin["name"]} has no END')
    if not ports:
        raise Unreadable(f'no MACRO {TOP} with pins')
    return ports, uses, supplies, [name for _, name in sorted(south)]


# Liberty groups as nested (kind, argument, attributes, children)
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\w+)\s*\(([^()]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\}))', re.S)


def read_liberty(path):
    text = read(path)
    root = ('', '', {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == '':
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise Unreadable(f'cannot read line {line}: "{text[position:].lstrip().splitlines()[0][:60]}"')
        comment, kind, argument, opener, attribute, value, closer = match.groups()
        if kind and opener == '{':
            group = (kind, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif attribute:
            stack[-1][2][attribute] = value.strip('"').strip()
        elif closer:
            if len(stack) == 1:
                raise Unreadable(f'unbalanced brace at line {text.count(chr(10), 0, position) + 1}')
            stack.pop()
        position = match.end()
    if len(stack) != 1:
        raise Unreadable('file ends inside a group')

    libraries = [group for group in root[3] if group[0] == 'library']
    cells = [group for library in libraries for group in library[3] if group[0] == 'cell' and group[1] == TOP]
    if len(cells) != 1:
        raise Unreadable(f'{len(cells)} cells named {TOP}')
    types = {group[1]: group[2] for library in libraries for group in library[3] if group[0] == 'type'}

    ports, supplies = {}, {}
    for kind, name, attributes, children in cells[0][3]:
        if kind == 'pg_pin':
            supplies[name] = 'pg_pin'
        elif kind == 'pin':
            ports[name] = attributes.get('direction')
        elif kind == 'bus':
            shape = types.get(attributes.get('bus_type'))
            if shape is None:
                raise Unreadable(f'bus {name} has no type')
            for bit in bits(name, shape['bit_from'], shape['bit_to']):
                ports[bit] = attributes.get('direction')
            for member in children:
                if member[0] == 'pin' and 'direction' in member[2]:
                    ports[member[1]] = member[2]['direction']
    for name in [name for name in ports if name in SUPPLIES]:
        supplies[name] = f'plain {ports.pop(name)} pin'
    missing = [name for name, direction in ports.items() if direction is None]
    if missing:
        raise Unreadable(f'no direction for {missing[0]}')
    return ports, supplies


def read_netlist(path):
    text = re.sub(r'/\*.*?\*/|//[^\n]*', '', read(path), flags=re.S)
    module = re.search(rf'\bmodule\s+{TOP}\s*\(([^;]*)\)\s*;(.*?)\bendmodule\b', text, re.S)
    if not module:
        raise Unreadable(f'no module {TOP}')
    header = [name.strip() for name in module.group(1).split(',')]
    ports = {}
    for statement in module.group(2).split(';'):
        statement = ' '.join(statement.split())
        if not re.match(r'(input|output|inout)\b', statement):
            continue
        match = re.fullmatch(r'(input|output|inout)(?: wire)?(?: ?\[(\d+):(\d+)\])? ?(\w+(?: ?, ?\w+)*)', statement)
        if not match:
            raise Unreadable(f'cannot read "{statement[:60]}"')
        direction, first, last, names = match.groups()
        for name in names.replace(' ', '').split(','):
            if name not in header:
                raise Unreadable(f'{name} is declared but not in the port list')
            for bit in bits(name, first, last):
                ports[bit] = direction
    supplies = {name: f'{ports.pop(name)} port' for name in list(ports) if name in SUPPLIES}
    return ports, supplies


def compare(view, reference):
    problems = []
    missing = sorted(set(reference) - set(view))
    extra = sorted(set(view) - set(reference))
    flipped = sorted(name for name in set(view) & set(reference) if view[name] != reference[name])
    if missing:
        problems.append(f'{len(missing)} missing ({", ".join(missing[:4])})')
    if extra:
        problems.append(f'{len(extra)} not in the RTL ({", ".join(extra[:4])})')
    for name in flipped[:4]:
        problems.append(f'{name} is {view[name]}, the RTL has {reference[name]}')
    if len(flipped) > 4:
        problems.append(f'{len(flipped) - 4} more directions differ')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', default='rtl/pts.sv')
    parser.add_argument('--design', default='design.json', help='gives the clock ports')
    parser.add_argument('--pin-order', default='floorplan/pin_order.txt')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--netlist', action='append', default=[])
    arguments = parser.parse_args()
    failed = False

    def report(ok, check, path, detail):
        nonlocal failed
        failed |= not ok
        print(f'{"ok" if ok else "FAIL":<6}{check:<10} {path}: {detail}')

    try:
        reference = read_rtl(arguments.rtl)
    except Unreadable as problem:
        report(False, 'rtl', arguments.rtl, str(problem))
        return 1
    south_ports = [name for name in reference if name.startswith(SOUTH_PREFIXES)]

    # Pin order
    order = None
    try:
        order = read_pin_order(arguments.pin_order)
        problems = []
        strangers = [name for name in order if name not in reference]
        missing = [name for name in south_ports if name not in order]
        duplicates = sorted({name for name in order if order.count(name) > 1})
        if strangers:
            problems.append(f'{len(strangers)} not ports of the RTL ({", ".join(strangers[:4])})')
        if missing:
            problems.append(f'{len(missing)} ports of the four interfaces missing ({", ".join(missing[:4])})')
        if duplicates:
            problems.append(f'listed twice: {", ".join(duplicates[:4])}')
        report(not problems, 'pin_order', arguments.pin_order,
               '; '.join(problems) or f'{len(order)} south pins, every port of the four interfaces in {arguments.rtl}')
    except Unreadable as problem:
        report(False, 'pin_order', arguments.pin_order, str(problem))

    clocks = None
    if arguments.lef:
        try:
            clocks = read_clocks(arguments.design)
        except Unreadable as problem:
            report(False, 'design', arguments.design, str(problem))

    for path in arguments.lef:
        try:
            ports, uses, supplies, south = read_lef(path)
        except Unreadable as problem:
            report(False, 'lef', path, str(problem))
            continue
        problems = compare(ports, reference)
        if clocks is None:
            problems.append('port uses not checked without the clock ports')
        else:
            wrong = sorted(name for name in ports if uses[name] != ('clock' if name in clocks else 'signal'))
            for name in wrong[:4]:
                problems.append(f'{name} is USE {uses[name].upper()}, expected {"CLOCK" if name in clocks else "SIGNAL"}')
            if len(wrong) > 4:
                problems.append(f'{len(wrong) - 4} more uses differ')
        if supplies != SUPPLIES:
            problems.append(f'supply pins {supplies}, expected {SUPPLIES}')
        if order is None:
            problems.append('south order not checked without a pin order')
        elif south != order:
            place = next((index for index, pair in enumerate(zip(south, order)) if pair[0] != pair[1]), min(len(south), len(order)))
            found = south[place] if place < len(south) else 'no pin'
            expected = order[place] if place < len(order) else 'no pin'
            problems.append(f'south pin {place} from the west is {found}, the pin order has {expected}')
        report(not problems, 'lef', path,
               '; '.join(problems) or f'{len(ports)} ports with the directions of {arguments.rtl}, '
               f'clocks {", ".join(sorted(name for name in ports if name in clocks))} USE CLOCK, '
               f'{len(south)} south pins west to east in pin order, supplies {", ".join(sorted(supplies))}')

    for path in arguments.liberty:
        try:
            ports, supplies = read_liberty(path)
        except Unreadable as problem:
            report(False, 'liberty', path, str(problem))
            continue
        problems = compare(ports, reference)
        if set(supplies) - set(SUPPLIES):
            problems.append(f'unknown supply pins {sorted(set(supplies) - set(SUPPLIES))}')
        notes = ', '.join(f'{name} as {kind}' for name, kind in sorted(supplies.items())) or 'no supply pins'
        report(not problems, 'liberty', path,
               '; '.join(problems) or f'{len(ports)} ports with the directions of {arguments.rtl}; {notes}')

    for path in arguments.netlist:
        try:
            ports, supplies = read_netlist(path)
        except Unreadable as problem:
            report(False, 'netlist', path, str(problem))
            continue
        problems = compare(ports, reference)
        wrong = [name for name, kind in supplies.items() if kind != 'inout port']
        if wrong:
            problems.append(f'supply {", ".join(wrong)} not inout')
        notes = f'supplies {", ".join(sorted(supplies))} inout' if supplies else 'no supply ports'
        report(not problems, 'netlist', path,
               '; '.join(problems) or f'{len(ports)} ports with the directions of {arguments.rtl}; {notes}')

    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
