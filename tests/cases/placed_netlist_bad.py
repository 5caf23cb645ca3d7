#!/usr/bin/env python3
"""Damage to a placed netlist, for the equivalence check to find: the first AND2 gate becomes an OR2."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# one gate, same threshold voltage and pins
pattern = re.compile(r"^(\s*)AND2x2_(ASAP7_75t_[A-Z]+)(\s+)(\S+)(\s*\()", re.MULTILINE)
match = pattern.search(text)
if match is None:
    sys.exit("no AND2x2 gate in " + source)
start, end = match.span()
replacement = f"{match.group(1)}OR2x2_{match.group(2)}{match.group(3)}{match.group(4)}{match.group(5)}"
text = text[:start] + replacement + text[end:]

with open(target, "w") as handle:
    handle.write(text)
print(f"gate {match.group(4)}: AND2x2_{match.group(2)} changed to OR2x2_{match.group(2)}")
