#!/usr/bin/env python3
"""Put the routes of an ECO's changed nets into the patched DEF."""
import argparse
import re
import sys


def section(lines, name):
    begin = end = None
    for number, line in enumerate(lines):
        if re.match(r'%s \d+ ;' % name, line):
            begin = number
        elif line.rstrip() == 'END ' + name:
            end = number
    if begin is None or end is None:
        sys.exit('eco_splice: no %s section' % name)
    return begin, end


def statements(lines, begin, end):
    """name -> (first line, line after the last) of each '- NAME ... ;'"""
    found = {}
    number = begin + 1
    while number < end:
        words = lines[number].split()
        if not words or words[0] != '-':
            sys.exit('eco_splice: unexpected line %d: %s' % (number + 1, lines[number]))
        first = number
        while not lines[number].rstrip().endswith(';'):
            number += 1
            if number >= end:
                sys.exit('eco_splice: statement %s has no end' % words[1])
        number += 1
        found[words[1]] = (first, number)
    return found


def terminals(text):
    words = text.split()
    pairs = set()
    index = 2
    while index + 3 < len(words) and words[index] == '(':
        pairs.add((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def vias_used(text):
    if '+ ROUTED' not in text:
        return set()
    words = text.split('+ ROUTED', 1)[1].split()
    keywords = {'(', ')', 'NEW', 'RECT', 'TAPER', 'TAPERRULE', 'MASK', 'VIRTUAL', ';', '+'}
    return {word for before, word in zip(words, words[1:])
            if before == ')' and word not in keywords}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched', help='patched DEF, nets as before the route')
    parser.add_argument('routed', help='DEF of the routing session')
    parser.add_argument('nets', help='changed nets, one a line')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.patched) as stream:
        lines = stream.read().split('\n')
    with open(args.routed) as stream:
        routed = stream.read().split('\n')
    with open(args.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]
    if not changed:
        sys.exit('eco_splice: no changed net in %s' % args.nets)

    nets = statements(lines, *section(lines, 'NETS'))
    routed_nets = statements(routed, *section(routed, 'NETS'))

    # Each changed net is taken whole from the routing session, which read
    # the patched DEF, so its terminals must be those of the patched DEF.
    replacement = {}
    needed_vias = set()
    for name in changed:
        if name not in nets:
            sys.exit('eco_splice: changed net %s is not in %s' % (name, args.patched))
        if name not in routed_nets:
            sys.exit('eco_splice: changed net %s is not a routed net of %s' % (name, args.routed))
        old = ' '.join(lines[slice(*nets[name])])
        new_lines = routed[slice(*routed_nets[name])]
        new = ' '.join(new_lines)
        if terminals(old) != terminals(new):
            sys.exit('eco_splice: terminals of %s differ between the two DEFs' % name)
        if len(terminals(new)) > 1 and '+ ROUTED' not in new:
            sys.exit('eco_splice: %s has no wiring in %s' % (name, args.routed))
        replacement[nets[name][0]] = (nets[name][1], new_lines)
        needed_vias |= vias_used(new)

    # vias that the router defined in its own session
    via_begin, via_end = section(lines, 'VIAS')
    defined = statements(lines, via_begin, via_end)
    routed_vias = statements(routed, *section(routed, 'VIAS'))
    new_vias = sorted((needed_vias - set(defined)) & set(routed_vias))
    added = []
    for via in new_vias:
        added += routed[slice(*routed_vias[via])]

    output = []
    number = 0
    while number < len(lines):
        if number in replacement:
            end, new_lines = replacement[number]
            output += new_lines
            number = end
            continue
        if number == via_begin and added:
            output.append('VIAS %d ;' % (len(defined) + len(new_vias)))
        elif number == via_end and added:
            output += added
            output.append(lines[number])
        else:
            output.append(lines[number])
        number += 1

    with open(args.output, 'w') as stream:
        stream.write('\n'.join(output))
    print('eco_splice: %d nets spliced, %d vias added' % (len(replacement), len(new_vias)))


if __name__ == '__main__':
    main()
