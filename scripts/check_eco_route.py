#!/usr/bin/env python3
"""Metal-only ECO route against its base: held wiring, opens and layers."""
import argparse
import re
import sys

class Failure(Exception):
    pass


# LEF

def read_lef(paths, units):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r'"[^"]*"', '""', stream.read())
        text = re.sub(r'#[^\n]*', '', text)
        text = re.sub(r'\bPROPERTYDEFINITIONS\b.*?\bEND PROPERTYDEFINITIONS\b', '', text, flags=re.S)
        words = text.replace(';', ' ; ').split()
        index = 0

        def statement():
            nonlocal index
            start = index
            while words[index] != ';':
                index += 1
            index += 1
            return words[start:index - 1]

        while index < len(words):
            word = words[index]
            if word == 'LAYER' and words[index + 2] != ';':
                name = words[index + 1]
                index += 2
                layer = layers.setdefault(name, {'type': None, 'width': None, 'order': len(layers)})
                while not (words[index] == 'END' and words[index + 1] == name):
                    if words[index] == 'TYPE':
                        layer['type'] = words[index + 1]
                    elif words[index] == 'WIDTH' and layer['width'] is None:
                        layer['width'] = round(float(words[index + 1]) * units)
                    index += 1
                index += 2
            elif word == 'VIA' and words[index + 2] != ';':
                name = words[index + 1]
                index += 2
                shapes = []
                current = None
                while not (words[index] == 'END' and words[index + 1] == name):
                    if words[index] == 'LAYER':
                        current = words[index + 1]
                        index += 2
                    elif words[index] == 'RECT':
                        values = [round(float(value) * units) for value in words[index + 1:index + 5]]
                        shapes.append((current, values))
                        index += 5
                    else:
                        index += 1
                index += 2
                vias[name] = shapes
            elif word == 'MACRO':
                name = words[index + 1]
                index += 2
                macro = {'size': (0, 0), 'class': None, 'pins': {}}
                macros[name] = macro
                while not (words[index] == 'END' and words[index + 1] == name):
                    if words[index] == 'CLASS':
                        macro['class'] = words[index + 1]
                        statement()
                    elif words[index] == 'SIZE':
                        macro['size'] = (round(float(words[index + 1]) * units),
                                         round(float(words[index + 3]) * units))
                        statement()
                    elif words[index] == 'PIN':
                        pin_name = words[index + 1]
                        index += 2
                        pin = {'use': 'SIGNAL', 'shapes': []}
                        current = None
                        while not (words[index] == 'END' and words[index + 1] == pin_name):
                            if words[index] == 'USE':
                                pin['use'] = words[index + 1]
                            elif words[index] == 'LAYER':
                                current = words[index + 1]
                            elif words[index] == 'RECT':
                                values = [round(float(value) * units) for value in words[index + 1:index + 5]]
                                pin['shapes'].append((current, values))
                                index += 4
                            elif words[index] == 'POLYGON':
                                points = statement()[1:]
                                xs = [round(float(value) * units) for value in points[0::2]]
                                ys = [round(float(value) * units) for value in points[1::2]]
                                pin['shapes'].append((current, [min(xs), min(ys), max(xs), max(ys)]))
                                continue
                            index += 1
                        index += 2
                        macro['pins'][pin_name] = pin
                    elif words[index] == 'OBS':
                        while words[index] != 'END':
                            index += 1
                        index += 1
                    else:
                        index += 1
                index += 2
            else:
                index += 1
    return layers, vias, macros


# DEF

def def_sections(text):
    found = {}
    for match in re.finditer(r'^(VIAS|COMPONENTS|PINS|NETS) (\d+) ;\n(.*?)^END \1$', text, re.M | re.S):
        found[match.group(1)] = (int(match.group(2)), match.group(3))
    for name in ('COMPONENTS', 'PINS', 'NETS'):
        if name not in found:
            raise Failure('no %s section' % name)
    return found


def def_statements(body, expected, what):
    items = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', body, re.M | re.S):
        items[match.group(1)] = match.group(2)
    if len(items) != expected:
        raise Failure('%s: %d statements read, %d declared' % (what, len(items), expected))
    return items


def transform(rect, place, size, orient):
    x, y = place
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == 'N':
        points = [(x1, y1), (x2, y2)]
    elif orient == 'S':
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == 'FN':
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == 'FS':
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == 'W':
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == 'E':
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == 'FW':
        points = [(y1, x1), (y2, x2)]
    else:
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    xs = [point[0] + x for point in points]
    ys = [point[1] + y for point in points]
    return [min(xs), min(ys), max(xs), max(ys)]


class Design:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        match = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
        if not match:
            raise Failure('%s: no UNITS' % path)
        self.units = int(match.group(1))
        self.sections = def_sections(text)
        self.nets = def_statements(self.sections['NETS'][1], self.sections['NETS'][0], path + ' NETS')
        self.path = path

    def net(self, name):
        """terminals, routing text and clock use of one net"""
        text = self.nets[name]
        words = text.split()
        terminals = []
        index = 0
        while index + 3 < len(words) and words[index] == '(':
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        routing = ''
        match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\s(.*)$', text, re.S)
        if match:
            routing = ' '.join(match.group(0).split())
        return terminals, routing, '+ USE CLOCK' in text

    def geometry(self, lef_vias, macros):
        """placed cells, pin shapes and DEF vias"""
        self.components = {}
        body = self.sections['COMPONENTS']
        for name, text in def_statements(body[1], body[0], self.path + ' COMPONENTS').items():
            match = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
            master = text.split()[0]
            if match:
                self.components[name] = (master, (int(match.group(1)), int(match.group(2))), match.group(3))
        self.ports = {}
        body = self.sections['PINS']
        for name, text in def_statements(body[1], body[0], self.path + ' PINS').items():
            shapes = []
            for port in re.split(r'\+ PORT', text):
                place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', port)
                if not place:
                    continue
                origin = (int(place.group(1)), int(place.group(2)))
                for layer, *values in re.findall(
                        r'\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* '
                        r'\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                    x1, y1, x2, y2 = map(int, values)
                    rect = transform([x1, y1, x2, y2], (0, 0), (0, 0), place.group(3))
                    shapes.append((layer, [rect[0] + origin[0], rect[1] + origin[1],
                                           rect[2] + origin[0], rect[3] + origin[1]]))
            self.ports[name] = shapes
        self.vias = dict(lef_vias)
        if 'VIAS' in self.sections:
            body = self.sections['VIAS']
            for name, text in def_statements(body[1], body[0], self.path + ' VIAS').items():
                self.vias[name] = def_via(text)
        self.macros = macros

    def pin_shapes(self, instance, pin):
        if instance == 'PIN':
            if pin not in self.ports:
                raise Failure('no pin %s' % pin)
            return self.ports[pin]
        if instance not in self.components:
            raise Failure('no placed cell %s' % instance)
        master, place, orient = self.components[instance]
        macro = self.macros.get(master)
        if macro is None or pin not in macro['pins']:
            raise Failure('no LEF pin %s of %s' % (pin, master))
        return [(layer, transform(rect, place, macro['size'], orient))
                for layer, rect in macro['pins'][pin]['shapes']]


def def_via(text):
    words = text.replace('(', ' ').replace(')', ' ').split()
    shapes = []
    if 'VIARULE' in words:
        value = {}
        for key in ('CUTSIZE', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET', 'LAYERS'):
            if key in words:
                value[key] = words[words.index(key) + 1:words.index(key) + 5]
        cut_x, cut_y = map(int, value['CUTSIZE'][:2])
        space_x, space_y = map(int, value['CUTSPACING'][:2])
        bottom_x, bottom_y, top_x, top_y = map(int, value['ENCLOSURE'])
        rows, columns = map(int, value.get('ROWCOL', ['1', '1'])[:2])
        origin_x, origin_y = map(int, value.get('ORIGIN', ['0', '0'])[:2])
        offsets = list(map(int, value.get('OFFSET', ['0', '0', '0', '0'])))
        array_x = columns * cut_x + (columns - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                (value['LAYERS'][0], bottom_x, bottom_y, offsets[0], offsets[1]),
                (value['LAYERS'][2], top_x, top_y, offsets[2], offsets[3])):
            half_x = array_x // 2 + enclosure_x
            half_y = array_y // 2 + enclosure_y
            center_x = origin_x + offset_x
            center_y = origin_y + offset_y
            shapes.append((layer, [center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y]))
    else:
        for layer, *values in re.findall(r'\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text):
            shapes.append((layer, list(map(int, values))))
    return shapes


# routing of one net

def wire_shapes(routing, layers, vias):
    """metal shapes of a net: (layer, rect, node) with one node a via"""
    shapes = []
    lengths = {}
    if not routing:
        return shapes, lengths
    body = re.sub(r'^\+ \S+\s*', '', routing).rstrip(' ;')
    node = 0
    for piece in re.split(r'\bNEW\b', body):
        words = piece.replace('(', ' ( ').replace(')', ' ) ').split()
        if not words:
            continue
        layer = words[0]
        index = 1
        point = None
        virtual = False
        while index < len(words):
            word = words[index]
            if word in ('TAPER',):
                index += 1
            elif word in ('TAPERRULE', 'STYLE', 'MASK'):
                index += 2
            elif word == 'VIRTUAL':
                virtual = True
                index += 1
            elif word == 'RECT':
                dx1, dy1, dx2, dy2 = map(int, words[index + 2:index + 6])
                shapes.append((layer, [point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2], node))
                node += 1
                index += 7
            elif word == '(':
                close = words.index(')', index)
                values = words[index + 1:close]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None and not virtual:
                    width = layers.get(layer, {}).get('width')
                    if width is None:
                        raise Failure('no width for layer %s' % layer)
                    grow = width // 2 if extension is None else extension
                    shapes.append((layer, [min(point[0], x) - grow, min(point[1], y) - grow,
                                           max(point[0], x) + grow, max(point[1], y) + grow], node))
                    node += 1
                    lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                virtual = False
                index = close + 1
            else:
                if word not in vias:
                    raise Failure('unknown via %s' % word)
                metal = [(via_layer, rect) for via_layer, rect in vias[word]
                         if layers.get(via_layer, {}).get('type') == 'ROUTING']
                for via_layer, rect in metal:
                    shapes.append((via_layer, [rect[0] + point[0], rect[1] + point[1],
                                               rect[2] + point[0], rect[3] + point[1]], node))
                node += 1
                other = [via_layer for via_layer, _ in metal if via_layer != layer]
                if other:
                    layer = other[0]
                index += 1
    return shapes, lengths


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def opens(design, shapes, terminals):
    """pieces of one net that its metal and pins don't join"""
    parent = {}

    def find(key):
        while parent.setdefault(key, key) != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(first, second):
        parent[find(first)] = find(second)

    items = [(layer, rect, ('wire', node)) for layer, rect, node in shapes]
    for terminal in terminals:
        for layer, rect in design.pin_shapes(*terminal):
            items.append((layer, rect, ('pin',) + terminal))
    for _, _, key in items:
        find(key)
    by_layer = {}
    for item in items:
        by_layer.setdefault(item[0], []).append(item)
    for group in by_layer.values():
        group.sort(key=lambda item: item[1][0])
        for index, (_, rect, key) in enumerate(group):
            for _, other, other_key in group[index + 1:]:
                if other[0] > rect[2]:
                    break
                if touch(rect, other):
                    join(key, other_key)
    roots = {find(key) for _, _, key in items}
    return len(roots) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='routed DEF the ECO starts from')
    parser.add_argument('output', help='routed DEF of the ECO')
    parser.add_argument('nets', help='changed nets, one a line')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--min-layer', default='M2')
    parser.add_argument('--max-layer', default='M7')
    parser.add_argument('--min-clock-layer', default='M4')
    # Trunk nets of the release 1.1 top have no wire below M4 longer than
    # 2.11 um (tclk from its port to the root buffer).
    parser.add_argument('--access', type=float, default=2.2,
                        help='longest wire below the clock layers on a clock trunk net (um)')
    args = parser.parse_args()

    faults = []
    try:
        with open(args.nets) as stream:
            changed = [line.strip() for line in stream if line.strip()]
        if not changed:
            raise Failure('no changed net listed in %s' % args.nets)
        base = Design(args.base)
        output = Design(args.output)
        layers, vias, macros = read_lef(args.lef, output.units)
        routing_layers = sorted((name for name, layer in layers.items() if layer['type'] == 'ROUTING'),
                                key=lambda name: layers[name]['order'])
        for name in (args.min_layer, args.max_layer, args.min_clock_layer):
            if name not in routing_layers:
                raise Failure('no routing layer %s in the LEF' % name)
        level = {name: number for number, name in enumerate(routing_layers)}

        # held nets
        unknown = [name for name in changed if name not in output.nets]
        for name in unknown:
            faults.append('changed net %s is not in the output' % name)
        changed_set = set(changed)
        held = 0
        for name in sorted(set(base.nets) | set(output.nets)):
            if name in changed_set:
                continue
            if name not in output.nets:
                faults.append('net %s of the base is not in the output and not listed' % name)
                continue
            if name not in base.nets:
                faults.append('net %s is new and not listed' % name)
                continue
            if base.nets[name].split() == output.nets[name].split():
                held += 1
                continue
            base_terminals, base_routing, _ = base.net(name)
            terminals, routing, _ = output.net(name)
            if sorted(base_terminals) != sorted(terminals):
                faults.append('net %s has other terminals than in the base and is not listed' % name)
            elif base_routing != routing:
                faults.append('net %s is not listed and its wiring differs from the base' % name)
            else:
                faults.append('net %s is not listed and its statement differs from the base' % name)
        print('held nets: %d of %d, identical to the base' % (held, len(set(output.nets) - changed_set)))

        # changed nets
        output.geometry(vias, macros)
        total = {}
        for name in changed:
            if name not in output.nets:
                continue
            terminals, routing, clock = output.net(name)
            shapes, lengths = wire_shapes(routing, layers, output.vias)
            for layer, length in lengths.items():
                total[layer] = total.get(layer, 0) + length
            if len(terminals) > 1 and not shapes:
                faults.append('changed net %s is not routed' % name)
                continue
            pieces = opens(output, shapes, terminals) if terminals else 0
            if pieces:
                faults.append('changed net %s is open: %d more pieces than one' % (name, pieces))
            used = [layer for layer, _, _ in shapes]
            for layer in sorted(set(used), key=lambda layer: level.get(layer, -1)):
                if layer not in level:
                    faults.append('changed net %s has metal on %s' % (name, layer))
                elif level[layer] > level[args.max_layer]:
                    faults.append('changed net %s has metal on %s, above %s' % (name, layer, args.max_layer))
            for layer, length in lengths.items():
                if layer in level and level[layer] < level[args.min_layer]:
                    faults.append('changed net %s has %d units of wire on %s, below %s'
                                  % (name, length, layer, args.min_layer))
            if clock:
                clock_pins = [terminal for terminal in terminals if terminal[0] != 'PIN' and (
                    macros[output.components[terminal[0]][0]]['class'] == 'BLOCK'
                    or macros[output.components[terminal[0]][0]]['pins'][terminal[1]]['use'] == 'CLOCK')]
                low = [(layer, rect) for layer, rect, _ in shapes
                       if level.get(layer, 0) < level[args.min_clock_layer]
                       and max(rect[2] - rect[0], rect[3] - rect[1]) > args.access * output.units]
                kind = 'leaf' if clock_pins else 'trunk'
                print('clock net %s (%s): %s' % (name, kind, ', '.join(
                    '%s %.2f um' % (layer, lengths[layer] / output.units)
                    for layer in sorted(lengths, key=lambda layer: level.get(layer, -1)))))
                if not clock_pins and low:
                    faults.append('clock net %s reaches no clock pin and has %d wires below %s'
                                  % (name, len(low), args.min_clock_layer))
        print('changed nets: %d, wire %s' % (len(changed), ', '.join(
            '%s %.1f um' % (layer, total[layer] / output.units)
            for layer in sorted(total, key=lambda layer: level.get(layer, -1)))))
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        faults.append('cannot check: %s: %s' % (type(error).__name__, error))

    for fault in faults[:50]:
        print('FAIL ' + fault)
    if len(faults) > 50:
        print('FAIL and %d more faults' % (len(faults) - 50))
    print('check_eco_route: %s' % ('%d faults' % len(faults) if faults else 'passed'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
