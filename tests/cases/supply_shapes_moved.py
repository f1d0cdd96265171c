#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="a routed DEF, read only")
parser.add_argument("output")
parser.add_argument("--layer", default="Metal5")
parser.add_argument("--offset", type=int, default=2000, help="database units across the strap")
arguments = parser.parse_args()

# the first straight strap or rail on the layer, moved across its length
strap = re.compile(r"^(\s+(?:NEW|\+ ROUTED) " + arguments.layer +
                   r" \d+ \+ SHAPE (?:STRIPE|FOLLOWPIN) )\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)(.*)$")
in_specialnets = False
moved = None
with open(arguments.source) as source, open(arguments.output, "w") as output:
    for line in source:
        if line.startswith("SPECIALNETS"):
            in_specialnets = True
        elif line.startswith("END SPECIALNETS"):
            in_specialnets = False
        match = strap.match(line) if in_specialnets and moved is None else None
        if match:
            head, x1, y1, x2, y2, tail = match.groups()
            if y2 == "*" or y1 == y2:
                y1 = str(int(y1) + arguments.offset)
                y2 = y2 if y2 == "*" else y1
            else:
                x1 = str(int(x1) + arguments.offset)
                x2 = x2 if x2 == "*" else x1
            moved = line.strip()
            line = f"{head}( {x1} {y1} ) ( {x2} {y2} ){tail}\n"
        output.write(line)

if moved is None:
    sys.exit(f"no {arguments.layer} strap found in {arguments.source}")
print(f"moved by {arguments.offset}: {moved}")
