#!/usr/bin/env python3
"""Damaged ECO route: a held wire moved, a changed net opened, M8 used."""
import re
import sys

routed, nets_file, output = sys.argv[1:4]
with open(routed) as stream:
    lines = stream.read().split('\n')
with open(nets_file) as stream:
    changed = {line.strip() for line in stream if line.strip()}

begin = next(number for number, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
end = lines.index('END NETS')
statements = []
number = begin + 1
while number < end:
    first = number
    while not lines[number].rstrip().endswith(';'):
        number += 1
    number += 1
    statements.append((lines[first].split()[1], first, number))

moved = opened = raised = None
for name, first, last in statements:
    if name not in changed and moved is None:
        for number in range(first, last):
            match = re.search(r'(\+ ROUTED|NEW) (M[2-7]) \( (\d+) ', lines[number])
            if match:
                x = int(match.group(3))
                lines[number] = lines[number][:match.start(3)] + str(x + 36) + lines[number][match.end(3):]
                moved = name
                break
    elif name in changed and opened is None:
        for number in range(first, last):
            if re.match(r'\s+NEW M1 \( \d+ \d+ \) VIA12\s*$', lines[number]):
                lines[number] = None
                opened = name
                break
    elif name in changed and raised is None:
        point = re.search(r'\( (\d+) (\d+) \)', ' '.join(lines[first:last]).split('+ ROUTED', 1)[-1])
        if point:
            x, y = int(point.group(1)), int(point.group(2))
            lines[last - 1] = lines[last - 1].rstrip().rstrip(';') + \
                '\n      NEW M8 ( %d %d ) ( %d * ) ;' % (x, y, x + 2000)
            raised = name
    if moved and opened and raised:
        break

if not (moved and opened and raised):
    sys.exit('eco_route_bad: no nets to damage')
with open(output, 'w') as stream:
    stream.write('\n'.join(line for line in lines if line is not None))
print('eco_route_bad: %s moved, %s opened, %s on M8' % (moved, opened, raised))
