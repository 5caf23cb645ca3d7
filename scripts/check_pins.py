#!/usr/bin/env python3
"""Pins of a DEF or LEF against a pin table: check_pins.py --table TABLE (--def DEF | --lef LEF)"""
import argparse
import sys

from pin_table import Failure, read_def, read_lef, read_table, show

SHOWN = 5


# A rectangle turned by a DEF orientation about the pin's origin
def turn(rect, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
                        'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orient])
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def numbers(values):
    return ' '.join(show(value) for value in values)


# What each class compares of one pin, as a sorted tuple over its shapes
def def_classes():
    return {
        'direction': lambda layout, name, shapes: (layout.directions.get(name, '-'), layout.uses.get(name, '-')),
        'layer': lambda layout, name, shapes: tuple(sorted(shape['layer'] for shape in shapes)),
        'shape': lambda layout, name, shapes: tuple(sorted(numbers(shape['rect']) for shape in shapes)),
        'place': lambda layout, name, shapes: tuple(sorted(
            numbers(shape['origin']) + ' ' + shape['orient'] for shape in shapes)),
        'status': lambda layout, name, shapes: tuple(sorted(shape['status'] for shape in shapes)),
    }


# A LEF gives each rectangle from the die's lower left corner, so the
# table's origin and orientation are folded into it there.
def lef_classes(table):
    def absolute(layout, shape):
        if shape['origin'] is None:
            return shape['rect']
        x, y = shape['origin']
        x1, y1, x2, y2 = turn(shape['rect'], shape['orient'])
        return x1 + x - layout.die[0], y1 + y - layout.die[1], x2 + x - layout.die[0], y2 + y - layout.die[1]

    def size(layout, shape):
        x1, y1, x2, y2 = absolute(layout, shape)
        return numbers((x2 - x1, y2 - y1))

    return {
        'direction': lambda layout, name, shapes: (layout.directions.get(name, '-'), layout.uses.get(name, '-')),
        'layer': lambda layout, name, shapes: tuple(sorted(shape['layer'] for shape in shapes)),
        'shape': lambda layout, name, shapes: tuple(sorted(size(layout, shape) for shape in shapes)),
        'place': lambda layout, name, shapes: tuple(sorted(numbers(absolute(layout, shape)) for shape in shapes)),
    }


def brief(value):
    if isinstance(value, tuple) and len(value) > 2:
        return f'{value[0]} and {len(value) - 1} more'
    return ' '.join(value) if isinstance(value, tuple) else str(value)


def compare(layout, table, source):
    failed = []

    def report(kind, offenders, passed):
        if offenders:
            failed.append(kind)
            shown = '; '.join(offenders[:SHOWN]) + ('; ...' if len(offenders) > SHOWN else '')
            count = f'{len(offenders)} pin' + ('' if len(offenders) == 1 else 's')
            print(f'FAIL {kind}: {count}: {shown}')
        else:
            print(f'pass {kind}: {passed}')

    die_offenders = []
    if layout.design != table.design:
        die_offenders.append(f'design {layout.design}, table {table.design}')
    if layout.kind == 'LEF':
        size = (table.die[2] - table.die[0], table.die[3] - table.die[1])
        if layout.die[2:] != size:
            die_offenders.append(f'size {numbers(layout.die[2:])}, table {numbers(size)}')
    elif layout.die != table.die:
        die_offenders.append(f'die {numbers(layout.die)}, table {numbers(table.die)}')
    if die_offenders:
        failed.append('die')
        print('FAIL die: ' + '; '.join(die_offenders))
    else:
        print(f'pass die: {layout.design}, {numbers(table.die)}')

    missing = [name for name in table.pins if name not in layout.pins]
    extra = [name for name in layout.pins if name not in table.pins]
    report('names', [f'{name} missing' for name in missing] + [f'{name} not in the table' for name in extra],
           f'the {len(table.pins)} pins of the table and no other')

    classes = lef_classes(table) if layout.kind == 'LEF' else def_classes()
    common = [name for name in table.pins if name in layout.pins]
    for kind, value in classes.items():
        offenders = []
        for name in common:
            found = value(layout, name, layout.pins[name])
            wanted = value(table, name, table.pins[name])
            if found != wanted:
                offenders.append(f'{name} {brief(found)}, table {brief(wanted)}')
        report(kind, offenders, f'{len(common)} pins as in the table')
    if layout.kind == 'LEF':
        print('skip status: a LEF holds no placement status')

    if failed:
        differ = f'{len(failed)} class differs' if len(failed) == 1 else f'{len(failed)} classes differ'
        print(f'FAIL {source}: {differ} from the table ({", ".join(failed)})')
        return 1
    print(f'{source}: {len(common)} pins equal to the table')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True)
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument('--def', dest='def_file')
    view.add_argument('--lef')
    options = parser.parse_args()
    source = options.def_file or options.lef
    try:
        table = read_table(options.table)
        layout = read_def(source) if options.def_file else read_lef(source)
        return compare(layout, table, source)
    except (Failure, OSError) as error:
        print(f'FAIL unparsed: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
