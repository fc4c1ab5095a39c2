#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF by group of endpoints, before
and after revision C, from the endpoint files of revc/timing.tcl."""
import argparse
import re
import sys

GROUPS = [
    ("MMU input pin registers", r"^u_tlb\.(rsp_pin_q|rsp_pin_valid_q|req_ready_pin_q)"),
    ("TLB result registers", r"^u_tlb\.lookup_\w+_q"),
    ("TLB macro inputs", r"^u_tlb\.gen_ram"),
    ("TLB fault registers", r"^u_tlb\.fault_"),
    ("fault queue", r"^u_cpl\.fault_entry"),
    ("fault port registers", r"^u_cpl\.flt_"),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
    ("all others", r""),
]


def read(path, side):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                sys.exit("%s:%d: unparsed line" % (path, number))
            if fields[0] == side:
                slacks[fields[1]] = float(fields[2]) * 1000.0
    if not slacks:
        sys.exit("%s: no %s slack" % (path, side))
    return slacks


def worst(slacks):
    result = {}
    for name, value in slacks.items():
        for group, pattern in GROUPS:
            if re.search(pattern, name):
                result[group] = min(value, result.get(group, value))
                break
    return result


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--folder", required=True, help="folder of before_CORNER and after_CORNER endpoint files")
options = parser.parse_args()
columns = []
for side, corner in (("max", "SS"), ("min", "FF")):
    for when in ("before", "after"):
        columns.append(worst(read("%s/%s_%s.endpoints" % (options.folder, when, corner), side)))
print("%-26s %20s %20s" % ("worst slack, ps", "setup at SS", "hold at FF"))
print("%-26s %9s %10s %9s %10s" % ("endpoints", "before", "after", "before", "after"))
for group, _ in GROUPS:
    print("%-26s %9.1f %10.1f %9.1f %10.1f" % ((group,) + tuple(column.get(group, float("nan")) for column in columns)))
