#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5')
SUPPLY_LAYER = 'TopMetal1'
CHIP_LAYER = 'TopMetal2'
STREAM_EDGE, STREAM_LAYER = 'west', 'Metal3'
OTHER_EDGE, OTHER_LAYER = 'north', 'Metal4'
ANTENNA_AREAS = {'input': 'ANTENNAGATEAREA', 'output': 'ANTENNADIFFAREA'}
SUPPLY_TYPES = {'POWER': 'primary_power', 'GROUND': 'primary_ground'}
TOLERANCE = 0.0005

failures = []
passes = []


def fail(text):
    failures.append(text)
    print(f'FAIL {text}')


def check(condition, text, problem):
    if condition:
        passes.append(text)
        print(f'PASS {text}')
    else:
        fail(f'{text}: {problem}')


def read(name):
    try:
        with open(name) as file:
            return file.read()
    except OSError as error:
        sys.exit(f'FAIL {name}: {error.strerror}')


def bits(width, name):
    if not width:
        return [name]
    first, last = (int(value) for value in width[1:-1].split(':'))
    step = 1 if last >= first else -1
    return [f'{name}[{bit}]' for bit in range(first, last + step, step)]


# NETLIST
def netlist_ports(name):
    text = read(name)
    header = text.split(';\n', 1)[1].split('\n wire ', 1)[0]
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', header, re.M):
        for port in names.split(','):
            for bit in bits(width, port.strip()):
                ports[bit] = direction
    if not ports:
        sys.exit(f'FAIL {name}: no port declarations')
    return ports


# ABSTRACT
def lef_macro(name):
    text = read(name)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size or re.search(r'^\s*ORIGIN\s', text, re.M):
        sys.exit(f'FAIL {name}: no SIZE, or an ORIGIN, in the macro')
    pins = {}
    obstructions = set()
    layers = set()
    section = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'PIN':
            section = words[1]
            pins[section] = {'direction': None, 'use': None, 'shapes': [], 'antenna': {}}
        elif words[0] == 'OBS':
            section = 'OBS'
        elif words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] == 'END' and len(words) == 1 and section == 'OBS':
            section = None
        elif words[0] == 'LAYER':
            layer = words[1]
            layers.add(layer)
            if section == 'OBS':
                obstructions.add(layer)
        elif words[0] == 'DIRECTION' and section in pins:
            pins[section]['direction'] = words[1].lower()
        elif words[0] == 'USE' and section in pins:
            pins[section]['use'] = words[1]
        elif words[0] == 'RECT' and section in pins:
            pins[section]['shapes'].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] in ANTENNA_AREAS.values() and section in pins:
            if len(words) != 5 or words[2] != 'LAYER' or words[4] != ';':
                sys.exit(f'FAIL {name}: unparsed line: {line}')
            pins[section]['antenna'][words[0]] = (float(words[1]), words[3])
    if not pins:
        sys.exit(f'FAIL {name}: no pins')
    return float(size.group(1)), float(size.group(2)), pins, obstructions, layers


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1) < TOLERANCE:
        edges.append('west')
    if abs(y2 - height) < TOLERANCE:
        edges.append('north')
    if abs(x2 - width) < TOLERANCE:
        edges.append('east')
    if abs(y1) < TOLERANCE:
        edges.append('south')
    return edges


# PIN ORDER
def pin_order(name):
    rows = []
    for line in read(name).splitlines():
        if line.startswith('#') or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            sys.exit(f'FAIL {name}: unparsed line: {line}')
        rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
    return rows


def stream_lists(name):
    lists = {}
    for list_name, body in re.findall(r'^set (\w+) \{([^}]*)\}', read(name), re.M):
        pins = []
        for word in body.split():
            bus = re.fullmatch(r'(\w+)\[(\d+)\.\.(\d+)\]', word)
            pins.extend(bits(f'[{bus.group(2)}:{bus.group(3)}]', bus.group(1)) if bus else [word])
        lists[list_name] = pins
    if set(lists) != {'ingress_pins', 'egress_pins'}:
        sys.exit(f'FAIL {name}: ingress_pins and egress_pins not found')
    return lists['ingress_pins'], lists['egress_pins']


# TIMING MODELS
def liberty_groups(name):
    """The groups of a Liberty file as nested dicts of kind, name,
    attributes, complex attributes and groups."""
    text = re.sub(r'/\*.*?\*/', ' ', read(name), flags=re.S).replace('\\\n', ' ')
    top = {'kind': None, 'name': None, 'attributes': {}, 'complex': [], 'groups': []}
    stack = [top]
    for statement, delimiter in re.findall(r'([^{};]*)([{};])', text):
        statement = statement.strip()
        if delimiter == '{':
            group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)', statement)
            if not group:
                sys.exit(f'FAIL {name}: unparsed group {statement}')
            child = {'kind': group.group(1), 'name': group.group(2), 'attributes': {}, 'complex': [], 'groups': []}
            stack[-1]['groups'].append(child)
            stack.append(child)
        elif delimiter == '}':
            if statement or len(stack) == 1:
                sys.exit(f'FAIL {name}: unbalanced braces near {statement or "}"}')
            stack.pop()
        elif ':' in statement:
            if '\n' in statement:
                sys.exit(f'FAIL {name}: statement without a semicolon: {statement}')
            key, value = statement.split(':', 1)
            stack[-1]['attributes'][key.strip()] = value.strip().strip('"')
        elif statement:
            complex_attribute = re.fullmatch(r'(\w+)\s*\((.*)\)', statement, re.S)
            if not complex_attribute:
                sys.exit(f'FAIL {name}: unparsed statement {statement}')
            stack[-1]['complex'].append((complex_attribute.group(1), complex_attribute.group(2)))
    if len(stack) != 1:
        sys.exit(f'FAIL {name}: unbalanced braces')
    libraries = [group for group in top['groups'] if group['kind'] == 'library']
    if len(libraries) != 1:
        sys.exit(f'FAIL {name}: {len(libraries)} library groups')
    return libraries[0]


def liberty_cell(name):
    """The signal pins, pg_pins, voltage map and nominal voltage of the one
    cell of a Liberty file."""
    library = liberty_groups(name)
    cells = [group for group in library['groups'] if group['kind'] == 'cell']
    if len(cells) != 1:
        sys.exit(f'FAIL {name}: {len(cells)} cells')
    pins = {}
    supplies = {}
    for group in cells[0]['groups']:
        if group['kind'] == 'pin':
            pins[group['name']] = group['attributes']
        elif group['kind'] == 'bus':
            for member in group['groups']:
                if member['kind'] == 'pin':
                    pins[member['name']] = member['attributes']
        elif group['kind'] == 'pg_pin':
            supplies[group['name']] = group['attributes']
    if not pins:
        sys.exit(f'FAIL {name}: no pins')
    voltages = {}
    for key, arguments in library['complex']:
        if key == 'voltage_map':
            supply, value = (word.strip() for word in arguments.split(','))
            voltages[supply] = float(value)
    nominal = library['attributes'].get('nom_voltage')
    return pins, supplies, voltages, float(nominal) if nominal else None


def check_supplies(library, pins, pg_pins, voltages, nominal, supplies, lef_pins):
    """Every supply a pg_pin of its type at the library's voltage, and every
    signal pin related to the power and ground pins."""
    problems = [] if supplies else ['the netlist has no supplies']
    related = {}
    for supply in sorted(supplies):
        use = lef_pins.get(supply, {}).get('use')
        if supply in pins:
            problems.append(f'{supply} is a signal pin ({pins[supply].get("direction")}), not a pg_pin')
            continue
        if supply not in pg_pins:
            problems.append(f'{supply} has no pg_pin')
            continue
        pg_type = pg_pins[supply].get('pg_type')
        voltage = voltages.get(pg_pins[supply].get('voltage_name'))
        expected = nominal if pg_type == 'primary_power' else 0.0
        if use not in SUPPLY_TYPES or pg_type != SUPPLY_TYPES[use]:
            problems.append(f'{supply} is {pg_type} in the model and {use} in the LEF')
        elif voltage is None or expected is None or abs(voltage - expected) > 1e-6:
            problems.append(f'{supply} is at {voltage} V in the voltage map, the nominal voltage is {expected} V')
        related[pg_type] = supply
    loose = sorted(pin for pin, attributes in pins.items() if pin not in supplies and (
        attributes.get('related_power_pin') != related.get('primary_power')
        or attributes.get('related_ground_pin') != related.get('primary_ground')))
    if loose:
        problems.append(f'{len(loose)} signal pins are not related to the pg_pins {sorted(related.values())}, first {loose[:3]}')
    for problem in problems:
        fail(f'{library}: {problem}')
    if not problems:
        check(True, f'{library} has {", ".join(sorted(supplies))} as pg_pins at {nominal} V and 0 V, '
                    f'and every signal pin is related to them', '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views')
    parser.add_argument('libraries', nargs='+')
    parser.add_argument('--lef')
    parser.add_argument('--pin-order', default='flow/pin_order.tcl')
    arguments = parser.parse_args()
    views = arguments.views
    lef = arguments.lef or f'{views}/mme.lef'

    signals = netlist_ports(f'{views}/mme.v')
    powered = netlist_ports(f'{views}/mme.pg.v')
    supplies = {port: direction for port, direction in powered.items() if port not in signals}
    width, height, pins, obstructions, layers = lef_macro(lef)
    rows = pin_order(f'{views}/mme_pins.txt')
    ingress, egress = stream_lists(arguments.pin_order)

    # PORTS AND PINS
    check(set(powered) == set(signals) | set(supplies) and all(powered[port] == signals[port] for port in signals),
          f'{views}/mme.pg.v has the ports of mme.v and the supplies {", ".join(sorted(supplies))}',
          'the two netlists differ')
    check(set(pins) == set(powered), f'{lef} has a pin for every port and no other',
          f'missing {sorted(set(powered) - set(pins))[:5]}, extra {sorted(set(pins) - set(powered))[:5]}')
    listed = [row[0] for row in rows]
    check(sorted(listed) == sorted(signals), f'{views}/mme_pins.txt lists every signal port once',
          f'missing {sorted(set(signals) - set(listed))[:5]}, extra or repeated '
          f'{sorted(port for port in listed if port not in signals or listed.count(port) > 1)[:5]}')

    # EDGES AND LAYERS
    expected = {port: (STREAM_EDGE, STREAM_LAYER) for port in ingress + egress}
    check(set(expected) <= set(signals), f'{arguments.pin_order} names only ports of the netlist',
          f'{sorted(set(expected) - set(signals))[:5]}')
    order = {row[0]: row for row in rows}
    wrong = []
    for port in sorted(signals):
        pin = pins.get(port)
        if pin is None:
            continue
        edge, layer = expected.get(port, (OTHER_EDGE, OTHER_LAYER))
        shapes = pin['shapes']
        if pin['direction'] != signals[port] or pin['use'] != 'SIGNAL':
            wrong.append(f'{port} is {pin["direction"]} {pin["use"]} in the LEF, {signals[port]} in the netlist')
            continue
        if len(shapes) != 1:
            wrong.append(f'{port} has {len(shapes)} shapes in the LEF')
            continue
        shape_layer, box = shapes[0]
        edges = edge_of(box, width, height)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if edges != [edge] or shape_layer != layer:
            wrong.append(f'{port} is on the {"/".join(edges) or "no"} edge on {shape_layer} in the LEF, '
                         f'its place is the {edge} edge on {layer}')
        if port in order:
            _, row_edge, row_layer, x, y = order[port]
            if (row_edge, row_layer) != (edge, layer) or abs(x - centre[0]) > TOLERANCE or abs(y - centre[1]) > TOLERANCE:
                wrong.append(f'{port} is at {centre[0]:.3f} {centre[1]:.3f} on {"/".join(edges)} {shape_layer} in the LEF, '
                             f'at {x:.3f} {y:.3f} on {row_edge} {row_layer} in the pin order')
    for port in wrong:
        fail(port)
    if not wrong:
        check(True, f'every signal pin is on its edge and layer and at its place in the pin order '
                    f'({len(expected)} on the {STREAM_EDGE} edge on {STREAM_LAYER}, '
                    f'{len(signals) - len(expected)} on the {OTHER_EDGE} edge on {OTHER_LAYER})', '')

    # STREAM ORDER
    for name, ports, half in (('ingress', ingress, 'north'), ('egress', egress, 'south')):
        places = [order[port][4] for port in ports if port in order]
        in_half = all((y > height / 2) == (half == 'north') for y in places)
        check(len(places) == len(ports) and places == sorted(places, reverse=True) and in_half,
              f'the {name} pins run from north to south in the order of {arguments.pin_order}, in the {half} half',
              'out of order or outside their half')

    # SUPPLIES AND LAYERS
    supply_layers = {layer for port in supplies for layer, _ in pins.get(port, {'shapes': []})['shapes']}
    check(supply_layers == {SUPPLY_LAYER} and all(pins[port]['use'] in ('POWER', 'GROUND') for port in supplies if port in pins),
          f'the supply pins are POWER or GROUND on {SUPPLY_LAYER} only', f'found on {sorted(supply_layers)}')
    signal_layers = {layer for port in signals if port in pins for layer, _ in pins[port]['shapes']}
    check(signal_layers <= set(SIGNAL_LAYERS), f'the signal pins are on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}',
          f'found on {sorted(signal_layers)}')
    check(set(SIGNAL_LAYERS) <= obstructions, f'the LEF has obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}',
          f'only on {sorted(obstructions)}')
    check(CHIP_LAYER not in layers, f'nothing is on {CHIP_LAYER} in the LEF', f'{CHIP_LAYER} is used')

    # ANTENNA FIGURES
    missing = []
    figures = {'input': {}, 'output': {}}
    for port in sorted(signals):
        pin = pins.get(port)
        if pin is None or signals[port] not in ANTENNA_AREAS:
            continue
        area = ANTENNA_AREAS[signals[port]]
        layers = {layer for layer, _ in pin['shapes']}
        if area not in pin['antenna']:
            missing.append(f'{port} has no {area} in the LEF')
        elif pin['antenna'][area][0] <= 0 or {pin['antenna'][area][1]} != layers:
            missing.append(f'{port} has {area} {pin["antenna"][area][0]:g} on {pin["antenna"][area][1]}, '
                           f'its pin is on {"/".join(sorted(layers))}')
        else:
            figures[signals[port]][port] = pin['antenna'][area][0]
    for problem in missing:
        fail(problem)
    if not missing:
        largest = max(figures['input'], key=figures['input'].get, default=None)
        check(bool(figures['input']) and bool(figures['output']),
              f'every input pin has {ANTENNA_AREAS["input"]} and every output pin {ANTENNA_AREAS["output"]} '
              f'on its own layer ({len(figures["input"])} and {len(figures["output"])} pins, '
              f'largest gate area {figures["input"].get(largest, 0):g} um2 on {largest})', 'no pins')

    # TIMING MODELS
    for library in arguments.libraries:
        model, pg_pins, voltages, nominal = liberty_cell(library)
        model_signals = {pin: attributes.get('direction') for pin, attributes in model.items() if pin not in supplies}
        differ = sorted(port for port in set(signals) | set(model_signals)
                        if model_signals.get(port) != signals.get(port))
        check(not differ, f'{library} has the signal pins of the netlist with their directions',
              f'{len(differ)} differ, first {differ[:3]}')
        check_supplies(library, model, pg_pins, voltages, nominal, supplies, pins)

    print(f'{"FAIL" if failures else "PASS"} check_view_pins: {len(passes)} passed, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
