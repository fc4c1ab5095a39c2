#!/usr/bin/env python3
"""Clock tree of one clock port in a placed or routed DEF, read from the
port through the clock buffers, inverters and clock gates (ICG cells) to the
register and macro clock pins.

Each clock cell has a level: the number of clock buffers, inverters and gates
from the port down to it, itself included, so the port's first buffer is on
level 1. A clock gate is a 'macro gate' when the clock below it reaches macro
clock pins only, a 'register gate' when it reaches register clock pins only,
a 'mixed gate' when it reaches both and an 'idle gate' when it reaches none.
Each buffer or inverter is classed by what lies under it down to the next
gate or sink: macro gates, register gates, registers, macros, or a mix of
them; a buffer below a gate is counted under that gate's class. The fanout of
a buffer is the number of input pins on its output net.

The report stops with a message and exit status 1 when the DEF has no such
port or no net on it, or when the clock reaches a cell that the kit's LEFs do
not describe, a cell that is neither a buffer, an inverter, a clock gate, a
register nor a macro, or a pin other than such a cell's clock input."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import layout

# ASAP7 masters by function, and the input pin on which each takes the clock
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
GATE = re.compile(r"^ICGx")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_INPUT = {"buffer": "A", "inverter": "A", "gate": "CLK", "register": "CLK"}

GATE_CLASSES = ("macro gate", "register gate", "mixed gate", "idle gate")
# what can lie under a buffer, in the order of the tables
UNDER = ("macro gate", "register gate", "mixed gate", "idle gate", "registers", "macros", "nothing")


class TreeError(Exception):
    pass


def read_settings(path, settings=None):
    """Plain assignments of a make file and of the files that it includes
    by a path relative to its own folder, later ones winning."""
    if settings is None:
        settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as stream:
        for line in stream:
            included = re.match(r"^\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
            if included:
                read_settings(os.path.join(folder, included.group(1)), settings)
                continue
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def cell_kind(master, library):
    if master not in library.size:
        return None
    if library.is_block(master):
        return "macro"
    for kind, pattern in (("buffer", BUFFER), ("inverter", INVERTER), ("gate", GATE), ("register", REGISTER)):
        if pattern.match(master):
            return kind
    return "other"


class Tree:
    def __init__(self):
        self.kind = {}         # clock cell -> buffer, inverter or gate
        self.level = {}        # clock cell -> level
        self.parent = {}       # clock cell -> the clock cell that drives it, None under the port
        self.loads = {}        # clock cell -> (clock cells, register pins, macro pins) that its output drives
        self.root_loads = None
        self.registers = {}    # register -> level of the clock cell that drives it (0: the port)
        self.macro_pins = {}   # (macro, pin) -> level
        self.gate_of = {}      # clock cell -> the nearest gate above it, None above every gate
        self.ports = []        # other ports on the clock's nets
        self.nets = 0


def build_tree(placed, library, port):
    """The clock cells, registers and macro pins that the port's net reaches,
    net by net; a TreeError names what cannot be read as a clock tree."""
    if port not in placed.pins:
        raise TreeError("no port %s in the DEF" % port)
    root_net = placed.pins[port].net
    if root_net is None or root_net not in placed.nets:
        raise TreeError("port %s has no net in the DEF" % port)

    output_net = {}
    for net, terminals in placed.nets.items():
        for instance, pin in terminals:
            if instance == "PIN" or instance not in placed.components:
                continue
            master = placed.components[instance].master
            if library.directions.get(master, {}).get(pin) == "OUTPUT":
                output_net[instance] = net

    tree = Tree()
    pending = [(root_net, None, 0, None)]
    while pending:
        net, driver, level, gate = pending.pop()
        tree.nets += 1
        cells = []
        registers = []
        macros = []
        for instance, pin in placed.nets[net]:
            if instance == "PIN":
                if pin != port:
                    tree.ports.append(pin)
                continue
            if instance not in placed.components:
                raise TreeError("net %s names instance %s, which the DEF does not place" % (net, instance))
            master = placed.components[instance].master
            kind = cell_kind(master, library)
            if kind is None:
                raise TreeError("clock net %s reaches %s/%s of master %s, which the kit's LEFs do not describe"
                                % (net, instance, pin, master))
            direction = library.directions.get(master, {}).get(pin)
            if direction is None:
                raise TreeError("clock net %s reaches pin %s of %s (%s), which its LEF does not have"
                                % (net, pin, instance, master))
            if direction == "OUTPUT":
                if instance != driver:
                    raise TreeError("clock net %s is driven by %s/%s (%s), not by the clock tree"
                                    % (net, instance, pin, master))
                continue
            if kind == "macro":
                macros.append((instance, pin))
                tree.macro_pins[(instance, pin)] = level
                continue
            if kind == "other" or pin != CLOCK_INPUT[kind]:
                raise TreeError("clock net %s reaches %s/%s of master %s, which is not a clock input of a buffer, "
                                "inverter, clock gate, register or macro" % (net, instance, pin, master))
            if kind == "register":
                registers.append(instance)
                tree.registers[instance] = level
                continue
            if instance in tree.kind:
                raise TreeError("clock cell %s is reached twice" % instance)
            tree.kind[instance] = kind
            tree.level[instance] = level + 1
            tree.parent[instance] = driver
            tree.gate_of[instance] = gate
            cells.append(instance)
            below = output_net.get(instance)
            if below is None:
                tree.loads[instance] = ([], [], [])
            else:
                pending.append((below, instance, level + 1, instance if kind == "gate" else gate))
        if driver is None:
            tree.root_loads = (cells, registers, macros)
        else:
            tree.loads[driver] = (cells, registers, macros)
    return tree


def classify(tree):
    """The class of each gate and the set of things under each buffer and
    inverter, down to the next gate or sink."""
    gate_class = {}
    under = {}

    def reach(cell):
        """Registers and macro pins below a gate, through buffers and
        inverters and through further gates."""
        cells, registers, macros = tree.loads[cell]
        found_registers = len(registers)
        found_macros = len(macros)
        for child in cells:
            child_registers, child_macros = reach(child)
            found_registers += child_registers
            found_macros += child_macros
        return found_registers, found_macros

    for cell, kind in tree.kind.items():
        if kind != "gate":
            continue
        registers, macros = reach(cell)
        if registers and macros:
            gate_class[cell] = "mixed gate"
        elif macros:
            gate_class[cell] = "macro gate"
        elif registers:
            gate_class[cell] = "register gate"
        else:
            gate_class[cell] = "idle gate"

    def things(cell):
        if cell in under:
            return under[cell]
        cells, registers, macros = tree.loads[cell]
        found = set()
        if registers:
            found.add("registers")
        if macros:
            found.add("macros")
        for child in cells:
            if tree.kind[child] == "gate":
                found.add(gate_class[child])
            else:
                found |= things(child)
        if not found:
            found.add("nothing")
        under[cell] = frozenset(found)
        return under[cell]

    for cell, kind in tree.kind.items():
        if kind != "gate":
            things(cell)
    return gate_class, under


def label(found):
    names = [name for name in UNDER if name in found]
    return names[0] if len(names) == 1 else "mixed: " + " + ".join(names)


def below(name):
    return ("below an " if name[0] in "aeiou" else "below a ") + name


def place_of(tree, gate_class, cell):
    gate = tree.gate_of[cell]
    return "above gates" if gate is None else below(gate_class[gate])


def fanout(tree, cell):
    cells, registers, macros = tree.loads[cell]
    return len(cells) + len(registers) + len(macros)


def is_leaf(tree, cell):
    """A buffer or inverter that drives no further buffer or inverter."""
    return not any(tree.kind[child] != "gate" for child in tree.loads[cell][0])


def statistics(values):
    if not values:
        return "%5s %6s %5s" % ("-", "-", "-")
    return "%5d %6.1f %5d" % (min(values), sum(values) / len(values), max(values))


def report(tree, gate_class, under, placed, port, stream):
    buffers = [cell for cell, kind in tree.kind.items() if kind != "gate"]
    inverters = [cell for cell in buffers if tree.kind[cell] == "inverter"]
    gates = [cell for cell, kind in tree.kind.items() if kind == "gate"]
    masters = Counter(placed.components[cell].master for cell in buffers)
    levels = [tree.level[cell] for cell in tree.kind] or [0]
    register_levels = list(tree.registers.values()) or [0]
    write = stream.write

    write("Clock tree from port %s: %d nets, %d buffers and inverters (%d inverters; %s), %d clock gates, "
          "%d register clock pins, %d macro clock pins, %d other ports; clock cells on levels 1 to %d, registers "
          "%d to %d cells below the port\n" % (port, tree.nets, len(buffers), len(inverters),
                                              ", ".join("%d %s" % (count, master)
                                                        for master, count in masters.most_common()),
                                              len(gates), len(tree.registers), len(tree.macro_pins), len(tree.ports),
                                              max(levels), min(register_levels), max(register_levels)))

    # gates
    write("\nClock gates by what their clock reaches\n")
    write("  %-14s %5s  %-28s %9s  %16s  %16s  %14s\n" % ("class", "gates", "masters", "reg pins", "registers/gate",
                                                         "buffers below", "levels"))
    write("  %-14s %5s  %-28s %9s  %16s  %16s  %14s\n" % ("", "", "", "", "min  mean   max", "min  mean   max",
                                                         "gate  below"))
    below_gate = defaultdict(list)
    for cell in buffers:
        if tree.gate_of[cell] is not None:
            below_gate[tree.gate_of[cell]].append(cell)

    def registers_below(gate):
        """Register clock pins on the gate's own branch, up to any further gate."""
        total = 0
        stack = [gate]
        while stack:
            cell = stack.pop()
            cells, registers, macros = tree.loads[cell]
            total += len(registers)
            stack.extend(child for child in cells if tree.kind[child] != "gate")
        return total

    for name in GATE_CLASSES:
        members = [gate for gate in gates if gate_class[gate] == name]
        if not members:
            continue
        kinds = Counter(placed.components[gate].master for gate in members)
        registers = [registers_below(gate) for gate in members]
        counts = [len(below_gate[gate]) for gate in members]
        gate_levels = sorted({tree.level[gate] for gate in members})
        deepest = max((tree.level[cell] - tree.level[gate] for gate in members for cell in below_gate[gate]), default=0)
        write("  %-14s %5d  %-28s %9d  %16s  %16s  %5s  %5d\n" % (
            name, len(members), ", ".join("%d %s" % (count, master.replace("_ASAP7_75t", ""))
                                          for master, count in kinds.most_common()),
            sum(registers), statistics(registers), statistics(counts),
            "%d-%d" % (gate_levels[0], gate_levels[-1]), deepest))

    # levels
    places = ["above gates"] + [below(name) for name in GATE_CLASSES
                                if any(gate_class[gate] == name for gate in gates)]
    columns = []
    for place in places:
        present = sorted({label(under[cell]) for cell in buffers if place_of(tree, gate_class, cell) == place},
                         key=lambda text: (text.startswith("mixed"), text))
        columns.extend((place, text) for text in present)
    write("\nBuffers and inverters on each level, by where they stand and what lies under them (columns c1...); "
          "the gates on each level by class; the register clock pins that the cells of each level drive\n")
    for index, (place, text) in enumerate(columns):
        write("  c%-2d %-26s %s\n" % (index + 1, place, text))
    header = "  %5s " % "level" + "".join(" %5s" % ("c%d" % (index + 1)) for index in range(len(columns)))
    header += " %7s  %7s %7s  %9s" % ("buffers", "m.gates", "r.gates", "reg pins")
    write(header + "\n")
    totals = Counter()
    for level in range(1, max(levels) + 1):
        row = Counter()
        for cell in buffers:
            if tree.level[cell] == level:
                row[(place_of(tree, gate_class, cell), label(under[cell]))] += 1
        gates_here = Counter(gate_class[gate] for gate in gates if tree.level[gate] == level)
        registers_here = sum(1 for value in tree.registers.values() if value == level)
        line = "  %5d " % level + "".join(" %5d" % row[column] for column in columns)
        line += " %7d  %7d %7d  %9d" % (sum(row.values()), gates_here["macro gate"], gates_here["register gate"],
                                       registers_here)
        write(line + "\n")
        totals.update(row)
    line = "  %5s " % "all" + "".join(" %5d" % totals[column] for column in columns)
    line += " %7d  %7d %7d  %9d" % (len(buffers), sum(1 for gate in gates if gate_class[gate] == "macro gate"),
                                   sum(1 for gate in gates if gate_class[gate] == "register gate"),
                                   len(tree.registers))
    write(line + "\n")

    # fanout by class
    write("\nFanout (input pins on the output net) of the buffers and inverters, by where they stand and what lies "
          "under them\n")
    write("  (leaves: those that drive no further buffer; regs, gates, macros: the register clock pins, gates and "
          "macro clock pins that the buffers of the class drive directly)\n")
    write("  %-26s %-48s %6s  %16s  %6s %6s %6s %6s\n" % ("place", "under", "count", "fanout", "leaves",
                                                          "regs", "gates", "macros"))
    write("  %-26s %-48s %6s  %16s\n" % ("", "", "", "min  mean   max"))
    for place, text in columns:
        members = [cell for cell in buffers
                   if place_of(tree, gate_class, cell) == place and label(under[cell]) == text]
        leaves = [cell for cell in members if is_leaf(tree, cell)]
        write("  %-26s %-48s %6d  %16s  %6d %6d %6d %6d\n" % (
            place, text, len(members), statistics([fanout(tree, cell) for cell in members]), len(leaves),
            sum(len(tree.loads[cell][1]) for cell in members),
            sum(1 for cell in members for child in tree.loads[cell][0] if tree.kind[child] == "gate"),
            sum(len(tree.loads[cell][2]) for cell in members)))

    # leaf buffers: those that drive sinks and no further buffer
    write("\nLeaf buffers (they drive no further buffer or inverter): register clock pins that each drives\n")
    for place in places:
        leaves = [cell for cell in buffers if place_of(tree, gate_class, cell) == place and is_leaf(tree, cell)]
        registers = [len(tree.loads[cell][1]) for cell in leaves]
        histogram = Counter(registers)
        write("  %-26s %5d leaves, registers min/mean/max %s; by registers driven: %s\n" % (
            place, len(leaves), statistics(registers),
            " ".join("%d:%d" % (key, histogram[key]) for key in sorted(histogram))))

    # registers by how many clock cells lie above them
    write("\nRegister clock pins by the number of clock cells above them\n")
    gated = Counter()
    free = Counter()
    driver_of = {}
    for cell in tree.kind:
        for register in tree.loads[cell][1]:
            driver_of[register] = cell
    for register, level in tree.registers.items():
        cell = driver_of.get(register)
        behind_gate = cell is not None and (tree.kind[cell] == "gate" or tree.gate_of[cell] is not None)
        (gated if behind_gate else free)[level] += 1
    for level in sorted(set(gated) | set(free)):
        write("  %3d cells: %6d behind a gate, %6d on the free tree\n" % (level, gated[level], free[level]))

    # totals
    above = [cell for cell in buffers if tree.gate_of[cell] is None]
    write("\nTotals: %d buffers and inverters, %d above the gates, %d below them" % (
        len(buffers), len(above), len(buffers) - len(above)))
    for name in GATE_CLASSES:
        count = sum(1 for cell in buffers if tree.gate_of[cell] is not None and gate_class[tree.gate_of[cell]] == name)
        if count:
            write(", %d below %ss" % (count, name))
    write("\n")
    for text in sorted({label(under[cell]) for cell in above}, key=lambda text: (text.startswith("mixed"), text)):
        write("  above gates, with %-48s under them: %5d\n" % (text, sum(1 for cell in above if
                                                                       label(under[cell]) == text)))


def write_listing(tree, gate_class, under, placed, path):
    with open(path, "w") as stream:
        stream.write("# cell master level x y place gate under fanout buffers gates registers macros\n")
        for cell in sorted(tree.kind, key=lambda name: (tree.level[name], name)):
            component = placed.components[cell]
            cells, registers, macros = tree.loads[cell]
            if tree.kind[cell] == "gate":
                place = gate_class[cell]
                text = "-"
            else:
                place = place_of(tree, gate_class, cell).replace(" ", "_")
                text = label(under[cell]).replace(" ", "_")
            stream.write("%s %s %d %s %s %s %s %s %d %d %d %d %d\n" % (
                layout.plain_name(cell), component.master, tree.level[cell],
                "%.3f" % component.x if component.x is not None else "-",
                "%.3f" % component.y if component.y is not None else "-",
                place.replace(" ", "_"), layout.plain_name(tree.gate_of[cell] or "-"), text,
                len(cells) + len(registers) + len(macros),
                sum(1 for child in cells if tree.kind[child] != "gate"),
                sum(1 for child in cells if tree.kind[child] == "gate"), len(registers), len(macros)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk",
                        help="flow settings that name the macros; files that it includes are read too")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--list", help="write one line for each clock cell to this file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    placed = layout.read_def(arguments.def_path)
    library = layout.read_lefs(layout.kit_lefs(settings))
    try:
        tree = build_tree(placed, library, arguments.port)
    except TreeError as error:
        sys.stderr.write("clock_tree_report: %s: %s\n" % (arguments.def_path, error))
        return 1
    if not tree.kind and not tree.registers:
        sys.stderr.write("clock_tree_report: %s: port %s reaches no clock pin\n" % (arguments.def_path, arguments.port))
        return 1
    gate_class, under = classify(tree)
    report(tree, gate_class, under, placed, arguments.port, sys.stdout)
    if arguments.list:
        write_listing(tree, gate_class, under, placed, arguments.list)
        print("\nlisting: %s" % arguments.list)
    return 0


if __name__ == "__main__":
    sys.exit(main())
