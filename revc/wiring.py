#!/usr/bin/env python3
"""Wire length by layer of the nets that revision C routed again, from the
final DEF, for the run record: which layers the change touched."""
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of revision C")
parser.add_argument("--nets", required=True, help="the nets that the patch changed, one a line")
options = parser.parse_args()

wanted = {line.strip() for line in open(options.nets) if line.strip()}
units = None
lengths = defaultdict(float)
vias = defaultdict(int)
found = set()
section = False
current = None
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
with open(options.def_path) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "NETS":
            section = True
        elif words[:2] == ["END", "NETS"]:
            section = False
        elif section:
            if words[0] == "-":
                current = words[1] if words[1] in wanted else None
                if current:
                    found.add(current)
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", line)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            points = point.findall(rest)
            x0 = y0 = None
            for index, (x, y) in enumerate(points):
                x = x0 if x == "*" else float(x)
                y = y0 if y == "*" else float(y)
                if index > 0:
                    lengths[layer] += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
            after = rest.split(")")[-1].strip().rstrip(";").split()
            if after and not after[0].startswith(("(", "RECT")) and re.match(r"^[A-Za-z]", after[0]):
                vias[after[0]] += 1
if units is None:
    raise SystemExit("no UNITS in the DEF")
missing = sorted(wanted - found)
if missing:
    raise SystemExit(f"changed nets not in the DEF: {' '.join(missing[:5])}")
total = sum(lengths.values()) / units
print(f"nets routed again: {len(found)}; wire {total:.1f} um")
for layer in sorted(lengths):
    print(f"  {layer}: {lengths[layer] / units:.1f} um")
print(f"  vias: {sum(vias.values())} of {len(vias)} kinds")
