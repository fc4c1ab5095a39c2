#!/usr/bin/env python3
"""Global route's congested gcells by region of the deep-queue derivative's
plan: reads the router's congestion report (violation entries with a bbox)
and the placed or routed DEF, and counts the congested gcells and their
overflow in the band under the queue rows (and its south edge, where the
engine pins stand), the queue pairs' channels, the north strip, the west
column and the east region (KLADNO-CES floorplan, Deep-queue derivative).
Fails when the report has no entry or an entry does not parse."""

import argparse
import re
import sys
from collections import defaultdict

import layout
from band_report import HALO, regions_of

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
SOUTH_PINS_UM = 5.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="global route's congestion report")
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    entries = ENTRY.findall(text)
    if not entries or len(entries) != text.count("violation type:"):
        sys.exit("congestion report: %d entries parsed of %d in %s" % (len(entries), text.count("violation type:"),
                                                                        arguments.report))
    placed = layout.read_def(arguments.def_path)
    regions, library = regions_of(placed)
    core_lx, core_ly, core_ux, core_uy = placed.core()
    channels = [(name, box) for name, box in regions if name.startswith("channel")]
    queue_top = max(box[3] for name, box in channels)
    queue_bottom = min(box[1] for name, box in channels)
    block = (regions[1][1][2], queue_bottom, regions[2][1][0], queue_top)
    regions = [("south pins (band's lowest %.0f um)" % SOUTH_PINS_UM,
                (regions[0][1][0], core_ly, regions[0][1][2], core_ly + SOUTH_PINS_UM))] + regions + \
        [(name + " with its halos", (box[0] - HALO, box[1], box[2] + HALO, box[3])) for name, box in channels] + \
        [("queue block: halos, seam, over macros", block), ("north strip", (core_lx, queue_top, core_ux, core_uy))]
    counts = defaultdict(int)
    over = defaultdict(int)
    for capacity, usage, congestion, lx, ly, ux, uy in entries:
        x = (float(lx) + float(ux)) / 2.0
        y = (float(ly) + float(uy)) / 2.0
        name = next((name for name, box in regions if box[0] <= x < box[2] and box[1] <= y < box[3]), "elsewhere")
        counts[name] += 1
        over[name] += max(0, int(usage) - int(capacity))
    print("%d congested gcell entries in %s" % (len(entries), arguments.report))
    print("%-40s %8s %10s" % ("region", "entries", "overflow"))
    for name in [name for name, box in regions] + ["elsewhere"]:
        print("%-40s %8d %10d" % (name, counts[name], over[name]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
