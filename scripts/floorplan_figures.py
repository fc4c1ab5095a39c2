"""Outline, utilisation and threshold-voltage mix of a placed DEF."""

import argparse
import sys
from collections import Counter

import layout

FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def figures(placed, library):
    core_lx, core_ly, core_ux, core_uy = placed.core()
    die_lx, die_ly, die_ux, die_uy = placed.die
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    cells = 0
    flavour_count = Counter()
    flavour_area = Counter()
    for component in placed.components.values():
        master = component.master
        area = library.area(master)
        if library.is_block(master):
            macro_area += area
        elif layout.is_filler(master):
            continue
        elif layout.is_tap(master):
            tap_area += area
        else:
            cell_area += area
            cells += 1
            flavour_count[flavour(master)] += 1
            flavour_area[flavour(master)] += area
    return {
        "die_width": die_ux - die_lx,
        "die_height": die_uy - die_ly,
        "core_width": core_ux - core_lx,
        "core_height": core_uy - core_ly,
        "aspect": (core_ux - core_lx) / (core_uy - core_ly),
        "cells": cells,
        "cell_area": cell_area,
        "tap_area": tap_area,
        "macro_area": macro_area,
        "utilisation": 100.0 * (cell_area + tap_area + macro_area) / core_area,
        "flavour_count": flavour_count,
        "flavour_area": flavour_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    config = layout.read_config(arguments.config)
    placed = layout.read_def(arguments.def_path)
    result = figures(placed, layout.read_lefs(layout.kit_lefs(config)))
    print("die          %8.3f x %8.3f um" % (result["die_width"], result["die_height"]))
    print("core         %8.3f x %8.3f um, aspect %.3f" % (result["core_width"], result["core_height"], result["aspect"]))
    print("cells        %8d, %.1f um2, taps %.1f um2" % (result["cells"], result["cell_area"], result["tap_area"]))
    print("macros       %8.1f um2" % result["macro_area"])
    print("utilisation  %8.2f %% of the core (cells, taps and macros)" % result["utilisation"])
    for name in ("RVT", "LVT", "SLVT"):
        count = result["flavour_count"][name]
        area = result["flavour_area"][name]
        print("%-5s        %8d cells (%5.1f %%), %5.1f %% of cell area" % (
            name, count, 100.0 * count / max(1, result["cells"]), 100.0 * area / max(1e-9, result["cell_area"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
