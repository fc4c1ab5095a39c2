"""Outline, utilisation, cell count and threshold-voltage mix of a placed or routed DEF."""

import argparse
import sys
from collections import Counter

import layout

FLAVOURS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}

# Cells that the layout flow adds, by the name that each step gives them.
# Synthesized gates and registers keep the names of the netlist.
ORIGINS = (
    ("clock tree", ("clkbuf_", "clkload", "mmu_pin_clock")),
    ("hold buffers", ("hold",)),
    ("port buffers", ("input", "output", "port_buffer")),
    ("timing repair", ("rebuffer", "remap", "load_slew", "split", "wire", "max_cap", "max_length", "place")),
)
SYNTHESIS = "synthesis"

# Spare cells serve no function until a later change wires them, so they
# are counted apart from the cells above.
SPARE_PREFIX = "spare_"
SLVT_LIMIT = 35.0


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def origin(name):
    for label, prefixes in ORIGINS:
        if name.startswith(prefixes):
            return label
    return SYNTHESIS


def figures(placed, library):
    core_lx, core_ly, core_ux, core_uy = placed.core()
    die_lx, die_ly, die_ux, die_uy = placed.die
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    cell_area = 0.0
    tap_area = 0.0
    fill_area = 0.0
    macro_area = 0.0
    cells = 0
    taps = 0
    fills = 0
    macros = 0
    spares = 0
    spare_area = 0.0
    flavour_count = Counter()
    flavour_area = Counter()
    origin_count = Counter()
    origin_area = Counter()
    origin_slvt = Counter()
    for component in placed.components.values():
        master = component.master
        area = library.area(master)
        if library.is_block(master):
            macro_area += area
            macros += 1
        elif layout.is_filler(master):
            fill_area += area
            fills += 1
        elif layout.is_tap(master):
            tap_area += area
            taps += 1
        elif layout.plain_name(component.name).startswith(SPARE_PREFIX):
            spare_area += area
            spares += 1
        else:
            cell_area += area
            cells += 1
            flavour_count[flavour(master)] += 1
            flavour_area[flavour(master)] += area
            source = origin(layout.plain_name(component.name))
            origin_count[source] += 1
            origin_area[source] += area
            if flavour(master) == "SLVT":
                origin_slvt[source] += 1
    return {
        "die_width": die_ux - die_lx,
        "die_height": die_uy - die_ly,
        "core_width": core_ux - core_lx,
        "core_height": core_uy - core_ly,
        "core_area": core_area,
        "aspect": (core_ux - core_lx) / (core_uy - core_ly),
        "cells": cells,
        "cell_area": cell_area,
        "taps": taps,
        "tap_area": tap_area,
        "fills": fills,
        "fill_area": fill_area,
        "macros": macros,
        "macro_area": macro_area,
        "spares": spares,
        "spare_area": spare_area,
        "utilisation": 100.0 * (cell_area + spare_area + tap_area + macro_area) / core_area,
        "row_utilisation": 100.0 * (cell_area + spare_area + tap_area) / (core_area - macro_area),
        "flavour_count": flavour_count,
        "flavour_area": flavour_area,
        "origin_count": origin_count,
        "origin_area": origin_area,
        "origin_slvt": origin_slvt,
    }


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    config = layout.read_config(arguments.config)
    placed = layout.read_def(arguments.def_path)
    result = figures(placed, layout.read_lefs(layout.kit_lefs(config)))
    cells = result["cells"]
    print("%s" % arguments.def_path)
    print("die          %8.3f x %8.3f um" % (result["die_width"], result["die_height"]))
    print("core         %8.3f x %8.3f um, aspect %.3f" % (result["core_width"], result["core_height"], result["aspect"]))
    print("cells        %8d, %.1f um2" % (cells, result["cell_area"]))
    if result["spares"]:
        print("spare cells  %8d, %.1f um2, apart from the cells above" % (result["spares"], result["spare_area"]))
    print("taps         %8d, %.1f um2" % (result["taps"], result["tap_area"]))
    print("fill, decap  %8d, %.1f um2" % (result["fills"], result["fill_area"]))
    print("macros       %8d, %.1f um2" % (result["macros"], result["macro_area"]))
    print("utilisation  %8.2f %% of the core (cells, taps and macros)" % result["utilisation"])
    print("             %8.2f %% of the core beside the macros (cells and taps)" % result["row_utilisation"])
    for name in ("RVT", "LVT", "SLVT"):
        count = result["flavour_count"][name]
        area = result["flavour_area"][name]
        print("%-5s        %8d cells (%5.1f %%), %5.1f %% of cell area" % (
            name, count, percent(count, cells), percent(area, result["cell_area"])))
    print("SLVT share   %8.1f %% of cells, limit %.0f %%" % (
        percent(result["flavour_count"]["SLVT"], cells), SLVT_LIMIT))
    print("")
    print("%-14s %8s %10s %8s" % ("cells by origin", "count", "area um2", "SLVT"))
    for label in [SYNTHESIS] + [label for label, prefixes in ORIGINS]:
        print("%-14s %8d %10.1f %8d" % (
            label, result["origin_count"][label], result["origin_area"][label], result["origin_slvt"][label]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
