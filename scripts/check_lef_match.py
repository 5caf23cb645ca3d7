#!/usr/bin/env python3
"""Two LEF abstracts of one block: the same outline, and every pin with the
same name, direction and use, on the same layers, with the same shapes in
the same places (python3 check_lef_match.py REFERENCE LEF). Exits 1 on any
difference."""

import re
import sys

REPORTED = 20


def macro_of(path):
    """The first macro's name, size and pins ({name: (direction, use, shapes)}),
    shapes as sorted (layer, x1, y1, x2, y2) in nanometres."""
    name = size = None
    pins = {}
    pin = layer = None
    with open(path) as stream:
        for line in stream:
            fields = line.replace(';', ' ; ').split()
            if not fields:
                continue
            if name is None:
                if fields[0] == 'MACRO':
                    name = fields[1]
                continue
            keyword = fields[0]
            if keyword == 'END' and len(fields) > 1 and fields[1] == name:
                break
            if keyword == 'SIZE':
                size = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
            elif keyword == 'PIN':
                pin = fields[1]
                pins[pin] = ['', '', []]
                layer = None
            elif pin is None:
                continue
            elif keyword == 'END' and len(fields) > 1 and fields[1] == pin:
                pins[pin][2].sort()
                pin = None
            elif keyword == 'DIRECTION':
                pins[pin][0] = fields[1]
            elif keyword == 'USE':
                pins[pin][1] = fields[1]
            elif keyword == 'LAYER':
                layer = fields[1]
            elif keyword == 'RECT':
                numbers = [value for value in fields[1:] if re.match(r'^-?[\d.]+$', value)]
                if layer is None or len(numbers) != 4:
                    raise ValueError(f'{path}: unparsed shape of pin {pin}: {line.strip()}')
                pins[pin][2].append((layer, *(round(float(value) * 1000) for value in numbers)))
            elif keyword == 'POLYGON':
                raise ValueError(f'{path}: pin {pin} has a polygon, which this check does not read')
    if name is None or not pins:
        raise ValueError(f'{path} has no macro with pins')
    return name, size, pins


def shape_text(shape):
    layer, *box = shape
    return f'{layer} ' + ' '.join(f'{value / 1000:g}' for value in box)


def main():
    if len(sys.argv) != 3:
        print('FAIL usage: check_lef_match.py REFERENCE LEF')
        return 1
    reference_file, view_file = sys.argv[1:]
    reference_name, reference_size, reference = macro_of(reference_file)
    name, size, view = macro_of(view_file)
    failures = []

    print(f'{name}: {len(view)} pins in {view_file}, {len(reference)} in {reference_file}')
    if name != reference_name:
        failures.append(f'macro: {name}, {reference_name} in the reference')
    if size != reference_size:
        failures.append(f'outline: {size} nm, {reference_size} nm in the reference')
    else:
        print(f'pass outline {size[0] / 1000:g} x {size[1] / 1000:g} um')

    for pin in sorted(reference.keys() | view.keys()):
        if pin not in view:
            failures.append(f'{pin}: a pin of the reference, not in {view_file}')
            continue
        if pin not in reference:
            failures.append(f'{pin}: not a pin of the reference')
            continue
        direction, use, shapes = view[pin]
        reference_direction, reference_use, reference_shapes = reference[pin]
        if (direction, use) != (reference_direction, reference_use):
            failures.append(f'{pin}: {direction} {use}, {reference_direction} {reference_use} in the reference')
        layers = sorted({shape[0] for shape in shapes})
        reference_layers = sorted({shape[0] for shape in reference_shapes})
        if layers != reference_layers:
            failures.append(f'{pin}: on {" ".join(layers)}, on {" ".join(reference_layers)} in the reference')
        elif shapes != reference_shapes:
            own = sorted(set(shapes) - set(reference_shapes))
            other = sorted(set(reference_shapes) - set(shapes))
            example = ' against '.join(shape_text(side[0]) if side else 'none' for side in (own, other))
            failures.append(f'{pin}: {len(shapes)} shapes differ from the reference\'s {len(reference_shapes)},'
                            f' such as {example} in the reference')

    for failure in failures[:REPORTED]:
        print(f'FAIL {failure}')
    if failures:
        print(f'FAIL {len(failures)} differences from {reference_file}')
        return 1
    print(f'pass every pin of {reference_file} is a pin of {view_file} with the same direction, use, layers'
          f' and shapes in the same places, and {view_file} has no other pin')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f'FAIL {error}')
        sys.exit(1)
