#!/usr/bin/env python3
"""Pin table of a level from its DEF: pin_table.py --def DEF --source TEXT --out TABLE"""
import argparse
import hashlib
import re
import sys
from fractions import Fraction

ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
STATUSES = ('FIXED', 'PLACED', 'COVER')


class Failure(Exception):
    pass


def microns(text, units=1):
    try:
        return Fraction(text) / units
    except (ValueError, ZeroDivisionError):
        raise Failure(f'not a number: {text}')


def show(value):
    text = f'{float(value):.4f}'.rstrip('0').rstrip('.')
    if Fraction(text) != value:
        raise Failure(f'{value} um is finer than 0.1 nm')
    return '0' if text == '-0' else text


# A pin is a list of shapes, each a dictionary of layer, rect (relative to
# the origin), origin, orient and status; coordinates are exact fractions of
# a micron.
class Layout:
    def __init__(self, kind):
        self.kind = kind
        self.design = None
        self.die = None
        self.pins = {}
        self.directions = {}
        self.uses = {}


# DEF

def def_statements(text):
    start = re.search(r'^\s*PINS\s+(\d+)\s*;', text, re.M)
    end = re.search(r'^\s*END\s+PINS\b', text, re.M)
    if not start or not end or end.start() < start.end():
        raise Failure('no PINS section')
    body = text[start.end():end.start()]
    statements = [words for words in (part.split() for part in body.split(';')) if words]
    return int(start.group(1)), statements


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    layout = Layout('DEF')

    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    design = re.search(r'^\s*DESIGN\s+(\S+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+(.*?);', text, re.M)
    if not units or not design or not die:
        raise Failure(f'{path}: no UNITS, DESIGN or DIEAREA line')
    units = int(units.group(1))
    layout.design = design.group(1)
    points = re.fullmatch(r'\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*', die.group(1))
    if not points:
        raise Failure(f'{path}: DIEAREA is not a rectangle: {die.group(1).strip()}')
    layout.die = tuple(microns(value, units) for value in points.groups())

    count, statements = def_statements(text)
    for words in statements:
        parse_def_pin(layout, words, units)
    if len(layout.pins) != count:
        raise Failure(f'{path}: PINS {count} announced, {len(layout.pins)} read')
    return layout


def parse_def_pin(layout, words, units):
    unparsed = Failure('unparsed pin statement: ' + ' '.join(words))
    if len(words) < 2 or words[0] != '-':
        raise unparsed
    name = words[1]
    if name in layout.pins:
        raise Failure(f'pin {name} given twice')
    ports = []
    port = None
    index = 2

    def point(at):
        if words[at] != '(' or words[at + 3] != ')':
            raise unparsed
        return microns(words[at + 1], units), microns(words[at + 2], units)

    while index < len(words):
        if words[index] != '+' or index + 1 >= len(words):
            raise unparsed
        key = words[index + 1]
        index += 2
        try:
            if key == 'NET':
                index += 1
            elif key == 'SPECIAL':
                pass
            elif key == 'DIRECTION':
                layout.directions[name] = words[index]
                index += 1
            elif key == 'USE':
                layout.uses[name] = words[index]
                index += 1
            elif key == 'PORT':
                port = {'shapes': [], 'place': None}
                ports.append(port)
            elif key == 'LAYER':
                if port is None:
                    port = {'shapes': [], 'place': None}
                    ports.append(port)
                layer = words[index]
                x1, y1 = point(index + 1)
                x2, y2 = point(index + 5)
                port['shapes'].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 9
            elif key in STATUSES:
                if port is None or port['place'] is not None:
                    raise unparsed
                x, y = point(index)
                orient = words[index + 4]
                if orient not in ORIENTS:
                    raise unparsed
                port['place'] = (key, x, y, orient)
                index += 5
            else:
                raise unparsed
        except IndexError:
            raise unparsed

    shapes = []
    for port in ports:
        if not port['shapes'] or port['place'] is None:
            raise Failure(f'pin {name}: a port without shapes or a place')
        status, x, y, orient = port['place']
        for layer, rect in port['shapes']:
            shapes.append({'layer': layer, 'rect': rect, 'origin': (x, y), 'orient': orient, 'status': status})
    if not shapes:
        raise Failure(f'pin {name} has no shapes')
    layout.pins[name] = shapes


# LEF: the macro of the design, its size and each pin's rectangles, which a
# LEF gives from the macro's origin with no placement of their own.

class Words:
    def __init__(self, text):
        text = re.sub(r'"[^"]*"', '""', re.sub(r'#[^\n]*', '', text))
        self.words = text.replace(';', ' ; ').split()
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            raise Failure('the LEF ends inside a block')
        return self.words[self.index]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ';':
            words.append(self.take())
        self.index += 1
        return words


def read_lef(path):
    with open(path) as stream:
        words = Words(stream.read())
    layout = Layout('LEF')
    while words.index < len(words.words):
        if words.take() != 'MACRO':
            continue
        if layout.design is not None:
            raise Failure(f'{path}: more than one macro')
        layout.design = words.take()
        read_macro(layout, words)
    if layout.design is None or layout.die is None:
        raise Failure(f'{path}: no MACRO or no SIZE')
    return layout


def read_macro(layout, words):
    origin = (Fraction(0), Fraction(0))
    while True:
        head = words.peek()
        if head == 'PIN':
            words.take()
            read_lef_pin(layout, words.take(), words, origin)
        elif head == 'OBS':
            words.take()
            while words.peek() != 'END':
                words.statement()
            words.take()
        elif head == 'END':
            words.take()
            if words.take() != layout.design:
                raise Failure(f'macro {layout.design}: unparsed END')
            return
        else:
            statement = words.statement()
            if statement[0] == 'ORIGIN' and len(statement) == 3:
                origin = (microns(statement[1]), microns(statement[2]))
            elif statement[0] == 'SIZE' and len(statement) == 4 and statement[2] == 'BY':
                layout.die = (Fraction(0), Fraction(0), microns(statement[1]), microns(statement[3]))
            elif statement[0] not in ('CLASS', 'FOREIGN', 'SYMMETRY', 'SITE', 'PROPERTY'):
                raise Failure(f'macro {layout.design}: unparsed statement: ' + ' '.join(statement))


def read_lef_pin(layout, name, words, origin):
    if name in layout.pins:
        raise Failure(f'pin {name} given twice')
    shapes = []
    while True:
        head = words.peek()
        if head == 'END':
            words.take()
            if words.take() != name:
                raise Failure(f'pin {name}: unparsed END')
            break
        if head == 'PORT':
            words.take()
            layer = None
            while words.peek() != 'END':
                statement = words.statement()
                if statement[0] == 'LAYER' and len(statement) == 2:
                    layer = statement[1]
                elif statement[0] == 'RECT' and layer is not None:
                    values = statement[3:] if statement[1:2] == ['MASK'] else statement[1:]
                    if len(values) != 4:
                        raise Failure(f'pin {name}: unparsed statement: ' + ' '.join(statement))
                    x1, y1, x2, y2 = (microns(value) for value in values)
                    x1, x2 = x1 - origin[0], x2 - origin[0]
                    y1, y2 = y1 - origin[1], y2 - origin[1]
                    shapes.append({'layer': layer, 'rect': (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                   'origin': None, 'orient': None, 'status': None})
                elif statement[0] != 'CLASS':
                    raise Failure(f'pin {name}: unparsed statement: ' + ' '.join(statement))
            words.take()
            continue
        statement = words.statement()
        if statement[0] == 'DIRECTION' and len(statement) == 2:
            layout.directions[name] = statement[1]
        elif statement[0] == 'USE' and len(statement) == 2:
            layout.uses[name] = statement[1]
        elif statement[0] != 'SHAPE':
            raise Failure(f'pin {name}: unparsed statement: ' + ' '.join(statement))
    if not shapes:
        raise Failure(f'pin {name} has no shapes')
    layout.pins[name] = shapes


# the table

def read_table(path):
    layout = Layout('table')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            try:
                if words[0] == 'design' and len(words) == 2:
                    layout.design = words[1]
                elif words[0] == 'die' and len(words) == 5:
                    layout.die = tuple(microns(value) for value in words[1:])
                elif words[0] == 'pin' and len(words) == 13 and words[11] in ORIENTS and words[12] in STATUSES:
                    name = words[1]
                    layout.directions[name] = words[2]
                    layout.uses[name] = words[3]
                    layout.pins.setdefault(name, []).append({
                        'layer': words[4],
                        'rect': tuple(microns(value) for value in words[5:9]),
                        'origin': tuple(microns(value) for value in words[9:11]),
                        'orient': words[11], 'status': words[12]})
                else:
                    raise Failure('')
            except Failure:
                raise Failure(f'{path} line {number}: unparsed: {line.strip()}')
    if layout.design is None or layout.die is None or not layout.pins:
        raise Failure(f'{path}: no design, die or pin line')
    return layout


def write_table(layout, path, source, digest):
    with open(path, 'w') as stream:
        stream.write(f'# Generated by scripts/pin_table.py from {source} (sha256 {digest[:16]}); do not edit\n')
        stream.write('# pin name direction use layer, rectangle from the origin (xl yl xh yh), origin (x y),\n')
        stream.write('# orientation and status; lengths in um, the die from its lower left corner\n')
        stream.write(f'design {layout.design}\n')
        stream.write('die ' + ' '.join(show(value) for value in layout.die) + '\n')
        for name, shapes in layout.pins.items():
            for shape in shapes:
                stream.write(' '.join(['pin', name, layout.directions.get(name, '-'), layout.uses.get(name, '-'),
                                       shape['layer'], *(show(value) for value in shape['rect']),
                                       *(show(value) for value in shape['origin']), shape['orient'],
                                       shape['status']]) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--source', required=True, help='what the DEF is, for the first line')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        layout = read_def(options.def_file)
        for name in layout.pins:
            if name not in layout.directions or name not in layout.uses:
                raise Failure(f'pin {name} has no DIRECTION or USE')
        with open(options.def_file, 'rb') as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        write_table(layout, options.out, options.source, digest)
    except (Failure, OSError) as error:
        print(f'FAIL pin table: {error}')
        return 1
    print(f'pin table: {len(layout.pins)} pins of {layout.design} written to {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
