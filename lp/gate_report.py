#!/usr/bin/env python3
"""Macro clock gates in a placed or routed DEF: for each gate, the macro
clock pin that it drives and the distance from the gate's origin to that
pin's macro edge, with the kit's LEF for the macros' pin places. Fails when
a macro clock pin is not driven by a gate of its own, or a gate stands
further than --limit um from its pin."""

import argparse
import sys

import layout

MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}


def macro_pin_place(component, lef_pin, size):
    """Place of a macro pin in the die, for R0 and MY, from its LEF rectangle."""
    x0, y0, x1, y1 = lef_pin
    width, _ = size
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if component.orient in ("FN", "MY"):
        cx = width - cx
    elif component.orient not in ("N", "R0"):
        sys.exit("macro %s has orientation %s, which this report does not read" % (component.name, component.orient))
    return component.x + cx, component.y + cy


def read_pin_rects(lef_paths, masters):
    rects = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro in masters:
                pin = words[1]
            elif words[0] == "RECT" and macro in masters and pin in MACRO_CLOCK_PINS and (macro, pin) not in rects:
                rects[(macro, pin)] = tuple(float(value) for value in words[1:5])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return rects


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="flow settings that name the kit and the macros")
    parser.add_argument("--limit", type=float, default=15.0)
    arguments = parser.parse_args()

    placed = layout.read_def(arguments.def_path)
    config = layout.read_config(arguments.config)
    library = layout.read_lefs(layout.kit_lefs(config))
    masters = {component.master for component in placed.components.values() if component.master.startswith("fake")}
    rects = read_pin_rects(layout.kit_lefs(config), masters)

    # the gate behind each net, through the clock buffers that the tree
    # builder puts between a gate and its macro
    output_of = {}
    input_net = {}
    for net, terminals in placed.nets.items():
        for instance, pin in terminals:
            if instance == "PIN":
                continue
            if pin in ("GCLK", "Y"):
                output_of[net] = (instance, pin)
            elif pin == "A":
                input_net[instance] = net
    driver = {}
    buffers = {}
    for net in placed.nets:
        chain = []
        current = net
        while current in output_of:
            instance, pin = output_of[current]
            if pin == "GCLK":
                driver[net] = instance
                buffers[net] = chain
                break
            if not placed.components[instance].master.startswith("BUF") or instance not in input_net:
                break
            chain.append(instance)
            current = input_net[instance]
    failures = []
    rows = []
    for net, terminals in placed.nets.items():
        for instance, pin in terminals:
            if instance == "PIN" or pin not in MACRO_CLOCK_PINS:
                continue
            component = placed.components[instance]
            if not component.master.startswith("fake"):
                continue
            gate = driver.get(net)
            if gate is None:
                failures.append("%s/%s is not driven by a clock gate" % (instance, pin))
                continue
            others = [t for t in terminals if t != (instance, pin) and t[1] not in ("GCLK", "Y")]
            if others:
                failures.append("%s/%s shares its gated net with %d other pins" % (instance, pin, len(others)))
            px, py = macro_pin_place(component, rects[(component.master, pin)], library.size[component.master])
            g = placed.components[gate]
            distance = abs(g.x - px) + abs(g.y - py)
            rows.append((layout.plain_name(instance), pin, layout.plain_name(gate), g.master, distance,
                         len(buffers[net])))
            if distance > arguments.limit:
                failures.append("%s stands %.1f um from %s/%s" % (gate, distance, instance, pin))
    for instance, pin, gate, master, distance, count in sorted(rows):
        print("%-40s %-4s  %-52s %-22s %6.1f um  %d buffers" % (instance, pin, gate, master, distance, count))
    print("macro clock pins: %d, each behind a gate of its own; farthest gate %.1f um from its pin"
          % (len(rows), max((row[4] for row in rows), default=0.0)))
    for failure in failures:
        print("FAIL  " + failure)
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
