#!/usr/bin/env python3
"""Damaged copies of a top DEF for check_pins.py: pins_bad.py moved|unparsed IN OUT

moved: fm_rdata_in[7] 0.054 um east, axi_wdata[3] on M4, lockn PLACED
unparsed: scan_in[0] with a supply sensitivity, which the check does not read
"""
import re
import sys

kind, source, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()
units = int(re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M).group(1))


def edit(name, pattern, replace):
    global text
    statement = re.search(r'^\s*- ' + re.escape(name) + r' .*?;', text, re.M | re.S)
    if not statement:
        sys.exit(f'pins_bad.py: no pin {name}')
    changed, count = re.subn(pattern, replace, statement.group(0), count=1)
    if count != 1:
        sys.exit(f'pins_bad.py: {name} does not match {pattern}')
    text = text[:statement.start()] + changed + text[statement.end():]


if kind == 'moved':
    edit('fm_rdata_in[7]', r'\+ (FIXED|PLACED) \( (-?\d+) ',
         lambda match: f'+ {match.group(1)} ( {int(match.group(2)) + round(0.054 * units)} ')
    edit('axi_wdata[3]', r'\+ LAYER M5 ', '+ LAYER M4 ')
    edit('lockn', r'\+ FIXED ', '+ PLACED ')
elif kind == 'unparsed':
    edit('scan_in[0]', r' \+ USE SIGNAL', ' + USE SIGNAL + SUPPLYSENSITIVITY VDD')
else:
    sys.exit(f'pins_bad.py: no damage named {kind}')

with open(target, 'w') as stream:
    stream.write(text)
