#!/usr/bin/env python3
"""Hand-off views of one level against the released layout of that level."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace('\\', '').strip()


def groups_of(nets):
    """Nets as sets of instance pins; a pin on no other pin's net says nothing."""
    return {frozenset(pins) for pins in nets.values() if len(pins) > 1}


def def_nets(path):
    nets = {}
    in_nets = False
    name = None
    text = []
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.strip()
            if stripped.startswith('- '):
                name = stripped.split()[1]
                text = [stripped[2 + len(name) + 1:]]
            elif name is not None:
                text.append(stripped)
            else:
                continue
            joined = ' '.join(text)
            head = re.split(r'(?:^|\s)[+;]', joined, maxsplit=1)
            if len(head) > 1:
                pins = set()
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head[0]):
                    pins.add(plain(inst) + ':' + plain(pin))
                nets[plain(name)] = pins
                name = None
    if not in_nets:
        raise ValueError(f'{path} has no NETS section')
    return nets


def spef_nets(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                section = 'net'
                net = line.split()[1]
                nets[net] = set()
                continue
            if section == 'map':
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == 'net':
                if line.startswith('*P '):
                    nets[net].add('PIN:' + plain(names.get(line.split()[1], line.split()[1])))
                elif line.startswith('*I '):
                    reference = line.split()[1]
                    inst, _, pin = reference.rpartition(':')
                    nets[net].add(plain(names.get(inst, inst)) + ':' + pin)
                elif line.startswith('*CAP') or line.startswith('*END'):
                    section = 'body'
    if not nets:
        raise ValueError(f'{path} has no D_NET')
    return nets


def verilog_nets(path):
    text = Path(path).read_text()
    body = text[text.index(';') + 1:]
    nets = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
    connection = re.compile(r'\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)')
    count = 0
    for master, name, pins in instance.findall(body):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        count += 1
        for pin, net in connection.findall(pins):
            if not net.startswith('{'):
                nets.setdefault(plain(net), set()).add(plain(name) + ':' + pin)
                continue
            # a bus pin takes a concatenation, its most significant bit first
            bits = re.findall(r'\\\S+\s|[^,\s{}]+', net)
            for index, bit in enumerate(bits):
                if not re.match(r"\d+'[bh]", bit):
                    nets.setdefault(plain(bit), set()).add(f'{plain(name)}:{pin}[{len(bits) - 1 - index}]')
    if count == 0:
        raise ValueError(f'{path} has no instance')

    # ports, a bit each
    for kind, msb, lsb, port in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);', body, re.M):
        bits = [port] if msb == '' else [f'{port}[{bit}]' for bit in range(int(lsb), int(msb) + 1)]
        for bit in bits:
            nets.setdefault(plain(bit), set()).add('PIN:' + plain(bit))
    return nets


def compare(what, view, released, failures):
    missing = released - view
    extra = view - released
    if missing or extra:
        example = sorted(sorted(group)[0] for group in (missing or extra))[0]
        failures.append(f'FAIL {what}: {len(missing)} nets of the released layout differ or are missing, '
                        f'{len(extra)} nets are not in it (such as the net of {example})')
    else:
        print(f'pass {what}: {len(view)} nets, each joining the same pins as in the released layout')


def view_sources(log, failures, what):
    sources = {}
    if not Path(log).is_file():
        failures.append(f'FAIL {what}: no session log {log}')
        return sources
    for line in Path(log).read_text().splitlines():
        match = re.match(r'view source (\w+) ([0-9a-f]{64}) (\S+)$', line)
        if match:
            sources[match.group(1)] = (match.group(2), match.group(3))
    if 'def' not in sources or 'spef' not in sources:
        failures.append(f'FAIL {what}: {log} names no DEF and SPEF that the view was made from')
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--name', required=True, help='the views\' base name, such as build/handoff/top/vborx')
    parser.add_argument('--def', dest='def_file', required=True, help='released DEF')
    parser.add_argument('--gds', required=True, help='released GDS')
    parser.add_argument('--logs', help='folder of the timing-view sessions\' logs (handoff_CORNER.log)')
    args = parser.parse_args()

    failures = []
    base = args.name

    if sha256(base + '.gds') == sha256(args.gds):
        print(f'pass GDS: {base}.gds is the released {args.gds}')
    else:
        failures.append(f'FAIL GDS: {base}.gds differs from the released {args.gds}')

    released = groups_of(def_nets(args.def_file))
    compare('netlist', groups_of(verilog_nets(base + '.v')), released, failures)
    for corner in ('SS', 'TT', 'FF'):
        compare(f'SPEF {corner}', groups_of(spef_nets(f'{base}_{corner}.spef')), released, failures)

    if args.logs:
        released_def = sha256(args.def_file)
        for corner, spef in (('slow', 'SS'), ('typical', 'TT'), ('fast', 'FF')):
            what = f'Liberty {corner}' + (' and LEF' if corner == 'slow' else '')
            sources = view_sources(f'{args.logs}/handoff_{corner}.log', failures, what)
            if 'def' not in sources or 'spef' not in sources:
                continue
            if sources['def'][0] != released_def:
                failures.append(f'FAIL {what}: made from {sources["def"][1]}, not from the released DEF')
            elif sources['spef'][0] != sha256(f'{base}_{spef}.spef'):
                failures.append(f'FAIL {what}: made from {sources["spef"][1]}, not from {base}_{spef}.spef')
            else:
                print(f'pass {what}: made from the released DEF and {base}_{spef}.spef')

    for failure in failures:
        print(failure)
    print(f'{base}: {"FAIL" if failures else "pass"}, {len(failures)} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f'FAIL {error}')
        sys.exit(1)
