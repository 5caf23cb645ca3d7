#!/usr/bin/env python3
"""A damaged copy of a sign-off run's proof (python3 handoff_proof_g11_bad.py
SIGNOFF OUT): report.json with the equiv check failed and every input's
checksum changed, and the proved netlist (layout/final.v) with the nets on
inputs A and B of one cell swapped."""

import json
import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)

report = json.loads((source / 'report.json').read_text())
report['checks']['equiv']['status'] = 'fail'
report['inputs'] = {name: '0' * 64 for name in report['inputs']}
(target / 'report.json').write_text(json.dumps(report, indent=1))

text = (source / 'layout' / 'final.v').read_text()
instance = re.compile(r'^\s*[A-Za-z_]\w*\s+\S+\s*\((.*?)\);', re.S | re.M)
for match in instance.finditer(text):
    pins = re.findall(r'\.(\w+)\(([^(){},\s]+)\)', match.group(1))
    inputs = [(pin, net) for pin, net in pins if pin in ('A', 'B')]
    if len(inputs) == 2 and inputs[0][1] != inputs[1][1]:
        (pin_a, net_a), (pin_b, net_b) = inputs
        body = match.group(1)
        swapped = body.replace(f'.{pin_a}({net_a})', '\0').replace(f'.{pin_b}({net_b})', f'.{pin_b}({net_a})')
        swapped = swapped.replace('\0', f'.{pin_a}({net_b})')
        text = text[:match.start(1)] + swapped + text[match.end(1):]
        break
else:
    sys.exit(f'no cell with two inputs A and B in {source}/layout/final.v')
(target / 'final.v').write_text(text)
