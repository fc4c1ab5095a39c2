#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="connections of the signed-off database")
parser.add_argument("--final", required=True, help="connections of the database after the ECO")
parser.add_argument("--cones", required=True, help="report of eco/cones.py")
options = parser.parse_args()


def cells(path):
    found = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                found[fields[1]] = (fields[2], fields[3], fields[4])
    return found


start = cells(options.start)
final = cells(options.final)
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])


# added cells by origin: the patch names its cells eco_cell_N, the repair
# names its buffers hold*, rebuffer* and so on
def origin(name):
    if name.startswith("eco_cell_"):
        return "patch logic"
    if "$" in name:
        return "patch registers"
    match = re.match(r"[a-z]+", name)
    return f"repair {match.group(0)}" if match else "other"


classes = {}
for name in added:
    classes[origin(name)] = classes.get(origin(name), 0) + 1

changed = len(added) + len(removed) + len(resized) + len(moved)
print(f"instances of the signed-off database: {len(start)} (taps and fillers aside)")
print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}: "
      f"{changed} changed, {100.0 * changed / len(start):.2f}%")
for name, count in sorted(classes.items()):
    print(f"  added by {name}: {count}")
# name patterns of the start's cells that were removed or moved, as the
# frozen placement check takes them under except
patterns = sorted({"_*_" if re.fullmatch(r"_\d+_", name) else re.sub(r"[0-9_].*$", "", name) + "*"
                   for name in removed + moved})
print("removed or moved, by name: " + ", ".join(f'"{pattern}"' for pattern in patterns))
# the comparison's figures of its last round
last = {}
with open(options.cones) as file:
    for line in file:
        for prefix in ("changed endpoints", "patch:", "patched layout"):
            if line.startswith(prefix):
                last[prefix] = line.rstrip()
for line in last.values():
    print(line)
