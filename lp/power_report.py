#!/usr/bin/env python3
"""Power of two sign-off runs side by side, from each run's report.json,
power/instances.tsv and activity/activity.tcl: by class, by unit, each
macro with its enable duty and clock edges, and the clock tree's cells and
gates. Prints reStructuredText tables. Fails when a file or a figure that it
reads is missing."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad")
UNITS = (
    ("ingress", r"u_ingress\."),
    ("descriptor queues", r"u_dq\."),
    ("arbiters", r"gen_engine\[\d+\]\.u_arb\."),
    ("chunkers", r"gen_engine\[\d+\]\.u_chunker\."),
    ("TLB", r"u_tlb\."),
    ("completion", r"u_cpl\."),
)
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")
CLOCK_PINS = ("clk", "rclk", "wclk")


def read_run(folder):
    folder = Path(folder)
    for path in (folder / "report.json", folder / "power" / "instances.tsv", folder / "activity" / "activity.tcl"):
        if not path.is_file():
            sys.exit("missing %s" % path)
    figures = json.load(open(folder / "report.json"))["figures"]
    with open(folder / "power" / "instances.tsv") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit("no instance power in %s" % folder)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(folder / "activity" / "activity.tcl") as stream:
        for line in stream:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("no activity in %s" % folder)
    return figures, rows, activity


def kind(cell, name):
    if cell.startswith("fake"):
        return "macro"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flip-flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"clkbuf_|clkload", name):
        return "clock buffer"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    return "other cell"


def unit(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "not named by unit"


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def mw(value):
    return "%.2f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="sign-off folder of the design compared with")
    parser.add_argument("--run", required=True, help="sign-off folder of the design reported")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--run-name", default="run")
    arguments = parser.parse_args()
    runs = [read_run(arguments.base), read_run(arguments.run)]
    names = [arguments.base_name, arguments.run_name]

    out = []
    header = ["Class, mW"] + names + ["difference"]
    body = []
    for name in ["power"] + ["%s_power" % c for c in CLASSES]:
        values = []
        for figures, _, _ in runs:
            key = name + "_mw"
            if key not in figures:
                sys.exit("no figure %s" % key)
            values.append(figures[key])
        body.append([name.replace("_power", "").replace("power", "total"), mw(values[0]), mw(values[1]),
                     "%+.2f" % (values[1] - values[0])])
    out.append(table(header, body))

    # by unit and kind, from the instance table
    sums = []
    counts = []
    for _, rows, _ in runs:
        total = defaultdict(float)
        count = defaultdict(int)
        for row in rows:
            name = row["instance"].replace("\\", "")
            k = kind(row["cell"], name)
            if k == "fill":
                continue
            u = unit(name) if k in ("macro", "flip-flop", "clock gate") else "not named by unit"
            total[(u, k)] += float(row["total_w"]) * 1e3
            count[(u, k)] += 1
        sums.append(total)
        counts.append(count)
    keys = sorted(set(sums[0]) | set(sums[1]), key=lambda key: ([label for label, _ in UNITS] + ["not named by unit"]).index(key[0]))
    body = []
    for key in keys:
        body.append(["%s, %s" % key, "%s (%d)" % (mw(sums[0][key]), counts[0][key]),
                     "%s (%d)" % (mw(sums[1][key]), counts[1][key]), "%+.2f" % (sums[1][key] - sums[0][key])])
    body.append(["instance table total", mw(sum(sums[0].values())), mw(sum(sums[1].values())),
                 "%+.2f" % (sum(sums[1].values()) - sum(sums[0].values()))])
    out.append(table(["Unit and kind, mW (instances)"] + names + ["difference"], body))

    # each macro: its own view's power, its enable duty, its clock edges
    body = []
    macro_rows = [{row["instance"].replace("\\", ""): row for row in rows if row["cell"].startswith("fake")}
                  for _, rows, _ in runs]
    for name in sorted(macro_rows[1]):
        duties = []
        edges = []
        for (_, _, activity) in runs:
            duty = [activity[name + "." + pin][1] for pin in ENABLE_PINS if name + "." + pin in activity]
            clock = [activity[name + "." + pin][0] for pin in CLOCK_PINS if name + "." + pin in activity]
            if not duty or not clock:
                sys.exit("no enable or clock activity for %s" % name)
            duties.append("/".join("%.2f%%" % (100 * value) for value in duty))
            edges.append("/".join("%.1f" % (value / 1e6) for value in clock))
        base = float(macro_rows[0][name]["total_w"]) * 1e3
        now = float(macro_rows[1][name]["total_w"]) * 1e3
        body.append([name, macro_rows[1][name]["cell"], duties[1], "%s; %s" % (edges[0], edges[1]), mw(base), mw(now)])
    out.append(table(["Macro", "Master", "Enable duty", "Clock pin transitions, millions a second (%s; %s)" % tuple(names),
                      "%s, mW" % names[0], "%s, mW" % names[1]], body))

    # clock tree cells and gates
    body = []
    for label, selector in (("clock buffers", "clock buffer"), ("clock gates", "clock gate")):
        row = [label]
        for total, count in zip(sums, counts):
            keys_of = [key for key in total if key[1] == selector]
            row.append("%d, %s mW" % (sum(count[key] for key in keys_of), mw(sum(total[key] for key in keys_of))))
        body.append(row)
    out.append(table(["Clock tree"] + names, body))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
