#!/usr/bin/env python3
"""Maps the logic that eco/cones.py adds onto the spare cells of a layout.

eco/cones.py finds, cone by cone, where the layout's registers differ from
the changed synthesized netlist, and writes the gates that mend them as new
cells. A metal-only change can add no cell: here those gates become one
small module of assignments, gatesyn maps it again with only the kinds that
the spare islands hold, and each mapped gate takes the nearest free spare of
its kind. The result is an edit list that only connects pins: the spares'
inputs leave their tie nets, the new nets join spares and the layout's pins,
and the outputs of gates that drive nothing any more are left open.
"""
import argparse
import itertools
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import cones  # noqa: E402

SPARE = re.compile(r"^spare_(.+)_(\d+)$")
TIE = re.compile(r"^spare_(.+)_tie_(\d+)$")
LOW = re.compile(r"^spare_(.+)_low_(\d+)$")
EDIT = re.compile(r"^(eco_add_net|eco_add_cell|eco_connect|eco_remove_cell|eco_remove_net)\s+(.*)$")
WORD = re.compile(r"\{([^}]*)\}|(\S+)")


class Expression:
    """A boolean function of named nets, written as Verilog by the liberty
    function evaluators of eco/cones.py."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Expression):
            return value.text
        if value == 0:
            return "1'b0"
        if value == cones.MASK:
            return "1'b1"
        raise ValueError(f"constant {value} in a cell function")

    def __and__(self, other):
        return Expression(f"({self.text} & {Expression.of(other)})")

    def __or__(self, other):
        return Expression(f"({self.text} | {Expression.of(other)})")

    def __xor__(self, other):
        if isinstance(other, Expression):
            return Expression(f"({self.text} ^ {other.text})")
        if other == cones.MASK:
            return Expression(f"(~{self.text})")
        return Expression(f"({self.text} ^ {Expression.of(other)})")

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def words(text):
    return [braced if braced else plain for braced, plain in WORD.findall(text)]


def read_edits(path):
    """The edit list of eco/cones.py; a line that is not understood stops the run."""
    edits = {"nets": [], "cells": {}, "pins": defaultdict(dict), "rewired": [], "dead": [], "dead_nets": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = EDIT.match(line)
            if not match:
                raise SystemExit(f"{path}:{number}: not an edit command: {line}")
            command, rest = match.group(1), words(match.group(2))
            if command == "eco_add_net" and len(rest) == 1:
                edits["nets"].append(rest[0])
            elif command == "eco_add_cell" and len(rest) == 2:
                edits["cells"][rest[0]] = rest[1]
            elif command == "eco_connect" and len(rest) == 3:
                cell, pin, net = rest
                if cell in edits["cells"]:
                    edits["pins"][cell][pin] = net
                else:
                    edits["rewired"].append((cell, pin, net))
            elif command == "eco_remove_cell" and len(rest) == 1:
                edits["dead"].append(rest[0])
            elif command == "eco_remove_net" and len(rest) == 1:
                edits["dead_nets"].append(rest[0])
            else:
                raise SystemExit(f"{path}:{number}: wrong arguments: {line}")
    return edits


def groups_of(edits):
    """The added gates in groups that share new nets, each mapped and placed
    as one."""
    owner = {}
    for cell, pins in edits["pins"].items():
        for net in pins.values():
            if net in edits["nets"]:
                owner.setdefault(net, []).append(cell)
    parent = {cell: cell for cell in edits["cells"]}

    def find(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for cells in owner.values():
        for other in cells[1:]:
            parent[find(other)] = find(cells[0])
    groups = defaultdict(list)
    for cell in edits["cells"]:
        groups[find(cell)].append(cell)
    return sorted((sorted(cells) for cells in groups.values()), key=lambda cells: (-len(cells), cells[0]))


def truth_table(lib, inputs):
    """The output of a one-output cell over all values of the given inputs
    (its own pins, or a list of names that its pins are tied to)."""
    pins = [name for name, direction in lib.directions.items() if direction == "input"]
    output = next(name for name, direction in lib.directions.items() if direction == "output")
    return cones.compile_function(lib.functions[output], pins), pins


def tie_choices(library, kind, other, cache={}):
    """The ways to tie the inputs of cell kind OTHER to the inputs of KIND so
    that it computes the same function: a map from OTHER's pins to KIND's."""
    key = (kind, other)
    if key in cache:
        return cache[key]
    function, pins = truth_table(library[kind], None)
    other_function, other_pins = truth_table(library[other], None)
    count = len(pins)
    width = 1 << count
    saved = cones.WIDTH
    cones.set_width(width)
    patterns = []
    for index in range(count):
        value = 0
        for row in range(width):
            if row >> index & 1:
                value |= 1 << row
        patterns.append(value)
    wanted = function(*patterns)
    found = None
    if count ** len(other_pins) <= 100000:
        for choice in itertools.product(range(count), repeat=len(other_pins)):
            if other_function(*[patterns[index] for index in choice]) == wanted:
                found = {pin: pins[index] for pin, index in zip(other_pins, choice)}
                break
    cones.set_width(saved)
    cache[key] = found
    return found


def verilog_name(index):
    return f"n{index}"


def patch_module(edits, library, layout, cells, module, plain_inputs=False):
    """Some of the added gates as one module of assignments. Its inputs are
    the layout's nets that the gates read, its outputs the new nets that the
    layout's pins take."""
    new_nets = set(edits["nets"])
    driven = {}
    for cell in cells:
        master = edits["cells"][cell]
        lib = library.get(master)
        if lib is None:
            raise SystemExit(f"no liberty cell {master}")
        for pin, net in edits["pins"][cell].items():
            if lib.directions.get(pin) == "output":
                driven[net] = (cell, pin)
    read = set()
    for cell in cells:
        lib = library[edits["cells"][cell]]
        for pin, net in edits["pins"][cell].items():
            if lib.directions.get(pin) == "input":
                read.add(net)
    outside = sorted(net for net in read if net not in driven)
    for net in outside:
        if net in new_nets or net not in layout["nets"]:
            raise SystemExit(f"net {net} is read by the patch but driven by nothing")
    # An input driven by an inverter or a two-input NAND or NOR is given to
    # the mapper as that gate's function of its own inputs, so that the
    # mapping may start one gate earlier; the gate stays for its other loads.
    expanded = {}
    for net in outside if not plain_inputs else []:
        drivers = [(cell, pin) for cell, pin, direction in layout["nets"][net] if direction == "OUTPUT" and cell != "PORT"]
        if len(drivers) != 1:
            continue
        cell, pin = drivers[0]
        master = layout["cells"][cell]["master"]
        kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)
        if not re.match(r"(INV|NAND2|NOR2)x", kind) or kind not in library:
            continue
        lib = library[kind]
        pins = [name for name, direction in lib.directions.items() if direction == "input"]
        sources = [layout["cells"][cell]["pins"][name][0] for name in pins]
        if any(source in new_nets or source not in layout["nets"] for source in sources):
            continue
        expanded[net] = (lib, pin, pins, sources)
    for net, (_, _, _, sources) in expanded.items():
        read.update(sources)
    outside = sorted(net for net in read if net not in driven)
    outputs = sorted({net for _, _, net in edits["rewired"] if net in driven})
    # An output whose pins are all on one gate of the layout takes that gate
    # into the module too: the module then drives the gate's own output net,
    # the gate is free to be used again, and the mapper sees the whole
    # function that the endpoint gets.
    absorbed = {}
    for net in list(outputs):
        loads = [(cell, pin) for cell, pin, rewired in edits["rewired"] if rewired == net]
        gates = {cell for cell, _ in loads}
        if len(gates) != 1:
            continue
        gate = next(iter(gates))
        kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", layout["cells"][gate]["master"])
        lib = library.get(kind)
        if lib is None or lib.sequential or lib.clock_gate:
            continue
        gate_outputs = [name for name, direction in lib.directions.items() if direction == "output"]
        pins = [name for name, direction in lib.directions.items() if direction == "input"]
        if len(gate_outputs) != 1 or gate_outputs[0] not in lib.functions:
            continue
        out_net = layout["cells"][gate]["pins"][gate_outputs[0]][0]
        sources = []
        for name in pins:
            if (gate, name) in loads:
                sources.append(net)
            else:
                sources.append(layout["cells"][gate]["pins"][name][0])
        if any(source != net and (source in new_nets or source not in layout["nets"]) for source in sources):
            continue
        absorbed[out_net] = (gate, lib, gate_outputs[0], pins, sources, net)
        outputs.remove(net)
        outputs.append(out_net)
        read.update(source for source in sources if source != net)
    outputs = sorted(outputs)
    outside = sorted(net for net in read if net not in driven)
    names = {}
    for net in outside + outputs:
        names[net] = verilog_name(len(names))
    for net in sorted(driven):
        if net not in names:
            names[net] = verilog_name(len(names))
    lines = ["// generated by revc/spares.py: gates of eco/cones.py as assignments", f"module {module} ("]
    ports = [f"  input  logic {names[net]}" for net in outside] + [f"  output logic {names[net]}" for net in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(driven):
        if net not in outputs:
            lines.append(f"  logic {names[net]};")
    for net, (lib, pin, pins, sources) in sorted(expanded.items()):
        function = cones.compile_function(lib.functions[pin], pins)
        value = function(*[Expression(names[source]) for source in sources])
        lines.append(f"  logic {names[net]}_in;")
        lines.append(f"  assign {names[net]}_in = {Expression.of(value)};  // {net}, as its driver computes it")
    for cell in sorted(cells):
        lib = library[edits["cells"][cell]]
        pins = edits["pins"][cell]
        for pin, net in sorted(pins.items()):
            if lib.directions.get(pin) != "output":
                continue
            inputs = [name for name, direction in lib.directions.items() if direction == "input"]
            function = cones.compile_function(lib.functions[pin], inputs)
            value = function(*[Expression(names[pins[name]] + ("_in" if pins[name] in expanded else ""))
                               for name in inputs])
            lines.append(f"  assign {names[net]} = {Expression.of(value)};  // {cell} {lib.name}")
    for out_net, (gate, lib, pin, pins, sources, net) in sorted(absorbed.items()):
        function = cones.compile_function(lib.functions[pin], pins)
        value = function(*[Expression(names[source] + ("_in" if source in expanded else "")) for source in sources])
        lines.append(f"  assign {names[out_net]} = {Expression.of(value)};  // {gate} {lib.name}, taken in")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", names, outside, outputs, absorbed


def read_layout(path):
    """Cells with their places and pins, and each net's pins, from dump_netlist.tcl."""
    layout = {"cells": {}, "nets": defaultdict(list)}
    cell = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cell = {"name": fields[1], "master": fields[2], "x": int(fields[3]), "y": int(fields[4]), "pins": {}}
                layout["cells"][fields[1]] = cell
            elif fields[0] == "pin":
                cell["pins"][fields[1]] = (fields[2], fields[3])
                layout["nets"][fields[2]].append((cell["name"], fields[1], fields[3]))
            elif fields[0] == "port":
                layout["nets"][fields[3]].append(("PORT", fields[1], fields[2]))
    return layout


def read_mapped(path):
    """Cells and assignments of gatesyn's netlist of the patch module."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "logic", "assign", "module"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections))
        cells.append({"name": name, "master": master, "pins": pins})
    assigns = [(left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M)]
    return cells, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="connections and places of the start database")
    parser.add_argument("--edits", required=True, help="edit list of eco/cones.py")
    parser.add_argument("--liberty", nargs="+", required=True, help="the Liberty files of the spare cells' flavour")
    parser.add_argument("--work", required=True, help="folder for the patch modules and their mapped netlists")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--reach", type=float, default=40.0,
                        help="um past a group's nearest free spare within which its spares are sought first")
    parser.add_argument("--times", required=True, help="arrival and required times of the layout (revc/arrivals.tcl)")
    parser.add_argument("--far", type=float, default=50.0, help="um from its driver past which a load is far")
    parser.add_argument("--far-pins", type=int, default=3, help="far loads of one net that get a buffer")
    parser.add_argument("--tied", type=float, default=10.0, help="um added for each input tied to another")
    parser.add_argument("--prefix", default="revc", help="first word of the new nets' names, one for each change")
    parser.add_argument("--plain-inputs", action="store_true",
                        help="give the mapper the patch's inputs as they are, not as functions of their drivers' inputs")
    parser.add_argument("--weak", type=float, default=20.0, help="um added to the distance of the weakest cells")
    parser.add_argument("--out", required=True, help="edit list for revc/patch.tcl")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = cones.read_liberty(options.liberty)
    arrival = {}
    required = {}
    with open(options.times) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                arrival[fields[1]] = float(fields[2])
            elif fields[0] == "required":
                required[(fields[1], fields[2])] = float(fields[3])
            else:
                raise SystemExit(f"{options.times}: line not understood: {line.strip()}")
    layout = read_layout(options.layout)
    edits = read_edits(options.edits)
    os.makedirs(options.work, exist_ok=True)
    report = open(options.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # the spare cells and their islands
    spares = {}
    for name, cell in layout["cells"].items():
        if TIE.match(name):
            continue
        spare = SPARE.match(name)
        # a spare that an earlier change wired in has a pin off the tie nets
        if spare and all(LOW.match(net) for net, _ in cell["pins"].values()):
            spares[name] = {"island": spare.group(1), "kind": cell["master"], "x": cell["x"], "y": cell["y"]}
    if not spares:
        raise SystemExit("the layout has no spare cells")
    spare_count = len(spares)
    islands = sorted({spare["island"] for spare in spares.values()})
    spare_kinds = sorted({spare["kind"] for spare in spares.values()})
    say(f"spare cells: {spare_count} in {len(islands)} islands ({', '.join(islands)}), "
        f"{len(spare_kinds)} kinds: {' '.join(kind.split('_')[0] for kind in spare_kinds)}")
    # Gates that the change leaves without loads stand where the old logic
    # was: they join the pool as spares of their kind, taken as the
    # regular-threshold cell of the same function for the mapping.
    freed = set()
    for name in edits["dead"]:
        cell = layout["cells"].get(name)
        if cell is None:
            raise SystemExit(f"gate {name} left without loads is not in the layout")
        kind = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell["master"])
        if kind not in library:
            continue
        spares[name] = {"island": "freed", "kind": kind, "x": cell["x"], "y": cell["y"]}
        freed.add(name)
    say(f"cones: {len(edits['cells'])} gates added, {len(edits['rewired'])} pins of the layout rewired, "
        f"{len(edits['dead'])} gates left without loads, {len(freed)} of them taken as spares")

    def span(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def weak(kind):
        # the weakest drivers count as further away
        return options.weak * 1000 if re.search(r"x(p33|p67|p5)_", kind) else 0

    def extra_pins(kind, other):
        # each input tied to another one loads its net once more
        count = sum(1 for direction in library[other].directions.values() if direction == "input")
        wanted = sum(1 for direction in library[kind].directions.values() if direction == "input")
        return options.tied * 1000 * (count - wanted)

    def place_of(name):
        return (spares[name]["x"], spares[name]["y"])

    def net_place(net):
        points = [(layout["cells"][cell]["x"], layout["cells"][cell]["y"])
                  for cell, _, _ in layout["nets"].get(net, []) if cell != "PORT"]
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def mean(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # The mapper needs an inverter, a two-input NOR or NAND and a buffer. No
    # island holds a buffer: the mapper may use one, and each buffer that it
    # places is taken out again as a plain connection.
    buffer = "BUFx2_ASAP7_75t_R"
    basic = ("INVx1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R")
    free = dict(spares)
    placed = {}
    renamed = {}
    lines = ["# generated by revc/spares.py from the edits of eco/cones.py and the mapped patch modules"]
    rewired_to = {}
    inner_count = 0

    # The groups furthest from the islands go first, so that the cells that
    # stand near them are theirs.
    groups = []
    for index, cells in enumerate(groups_of(edits)):
        module = f"{options.prefix}_patch_{index}"
        source, names, outside, outputs, absorbed = patch_module(edits, library, layout, cells, module, options.plain_inputs)
        points = [place for place in (net_place(net) for net in outside) if place]
        points += [(layout["cells"][cell]["x"], layout["cells"][cell]["y"])
                   for cell, pin, net in edits["rewired"] if net in outputs]
        centre = mean(points)
        isolation = min(span(place_of(name), centre) for name in spares if name not in freed)
        groups.append((-isolation, module, cells, source, names, outside, outputs, absorbed))
    groups.sort(key=lambda group: group[:2])
    free = dict(spares)
    taken_in = {}
    for _, module, cells, source, names, outside, outputs, absorbed in groups:
        taken_in.update({gate: out_net for out_net, (gate, *_rest) in absorbed.items()})
        for gate in (entry[0] for entry in absorbed.values()):
            cell = layout["cells"][gate]
            spares[gate] = {"island": "freed",
                            "kind": re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell["master"]),
                            "x": cell["x"], "y": cell["y"]}
            free[gate] = spares[gate]
            freed.add(gate)
            edits["dead"].append(gate)
        logic_path = os.path.join(options.work, f"{module}.sv")
        mapped_path = os.path.join(options.work, f"{module}_mapped.v")
        with open(logic_path, "w") as file:
            file.write(source)
        # Times of the layout for the mapper: each input arrives as its net
        # does now, and each output is due when its loads need it now.
        sdc_path = os.path.join(options.work, f"{module}.sdc")
        with open(sdc_path, "w") as file:
            file.write("# generated by revc/spares.py from the grade's final layout at SS (ps)\n")
            file.write("create_clock -name virtual -period 1000\n")
            for net in outside:
                if net not in arrival:
                    raise SystemExit(f"{module}: no arrival time for {net}")
                file.write(f"set_input_delay -clock virtual {arrival[net]:.1f} [get_ports {names[net]}]\n")
            for net in outputs:
                if net in absorbed:
                    pins = [(cell, pin) for cell, pin, direction in layout["nets"][net]
                            if cell != "PORT" and direction != "OUTPUT"]
                else:
                    pins = [(cell, pin) for cell, pin, rewired in edits["rewired"] if rewired == net]
                due = [required[key] for key in pins if key in required]
                if not due:
                    raise SystemExit(f"{module}: no required time for {net}")
                file.write(f"set_output_delay -clock virtual {1000 - min(due):.1f} [get_ports {names[net]}]\n")
        net_of = {name: net for net, name in names.items()}
        output_places = defaultdict(list)
        for cell, pin, net in edits["rewired"]:
            if net in outputs:
                output_places[names[net]].append((layout["cells"][cell]["x"], layout["cells"][cell]["y"]))
        for out_net in absorbed:
            output_places[names[out_net]].extend(
                (layout["cells"][cell]["x"], layout["cells"][cell]["y"])
                for cell, pin, direction in layout["nets"][out_net] if cell != "PORT" and direction != "OUTPUT")
        points = [place for place in (net_place(net) for net in outside) if place]
        points += [place for places in output_places.values() for place in places]
        centre = mean(points)

        # The group takes its spares from those within reach of its centre,
        # the reach growing until the mapped gates fit in them. A mapped gate
        # may take any free cell that computes its function with inputs tied
        # together, such as a NAND with its inputs joined for an inverter. A
        # kind that finds no such cell within reach is barred and the group
        # mapped again; the inverter and the NOR, which the mapper needs,
        # are never barred.
        nearest = min(span(place_of(name), centre) for name in free)
        reach = nearest + options.reach * 1000
        while True:
            near = [name for name in free if span(place_of(name), centre) <= reach]
            near_kinds = {free[name]["kind"] for name in near}
            barred = []
            fitted = False
            while True:
                allowed = (near_kinds - set(barred)) | set(basic) | {buffer}
                banned = sorted(name for name in library if name not in allowed)
                command = [options.gatesyn, "--top", module, "--threads", options.threads]
                for path in options.liberty:
                    command += ["--lib", path]
                for name in banned:
                    command += ["--dont-use", name]
                command += ["--sdc", sdc_path, "-o", mapped_path, logic_path]
                with open(os.path.join(options.work, f"{module}_gatesyn.log"), "w") as log:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
                if result.returncode != 0:
                    raise SystemExit(f"gatesyn failed on {module}, see {options.work}/{module}_gatesyn.log")
                mapped, assigns = read_mapped(mapped_path)
                taken = set()
                unmatched = []
                for cell in mapped:
                    if cell["master"] == buffer:
                        continue
                    choices = [name for name in near if name not in taken
                               and tie_choices(library, cell["master"], free[name]["kind"]) is not None]
                    if choices:
                        taken.add(min(choices, key=lambda name: (span(place_of(name), centre), name)))
                    else:
                        unmatched.append(cell["master"])
                say(f"{module} ({len(cells)} gates of cones) within {reach / 1000:.0f} um of "
                    f"({centre[0] / 1000:.1f}, {centre[1] / 1000:.1f}): "
                    + " ".join(sorted(cell["master"].split("_")[0] for cell in mapped if cell["master"] != buffer))
                    + (f"; no cell within reach for {' '.join(sorted(set(k.split('_')[0] for k in unmatched)))}"
                       if unmatched else ""))
                if not unmatched:
                    fitted = True
                    break
                new_bars = sorted(set(kind for kind in unmatched if kind not in basic and kind not in barred))
                if not new_bars:
                    break
                barred.extend(new_bars)
            if fitted:
                break
            if len(near) == len(free):
                raise SystemExit(f"{module} does not fit in the spares that are left")
            reach += options.reach * 1000

        buffers = [cell for cell in mapped if cell["master"] == buffer]
        mapped = [cell for cell in mapped if cell["master"] != buffer]
        for cell in buffers:
            assigns.append((cell["pins"]["Y"], cell["pins"]["A"]))

        # nets of the mapped gates: a port is the layout's net, an inner wire a new net
        def layout_net(name):
            if name in net_of and net_of[name] in outside:
                return net_of[name]
            return None

        inner = {names[out_net]: out_net for out_net in absorbed}
        for cell in mapped:
            for pin, name in cell["pins"].items():
                if layout_net(name) is None and name not in inner:
                    inner_count += 1
                    inner[name] = f"{options.prefix}_net_{inner_count}"
        aliases = {}
        for left, right in assigns:
            if right in ("1'b0", "1'b1", "1'h0", "1'h1"):
                raise SystemExit(f"{module} drives {left} with a constant, which needs a tie cell")
            aliases[left] = right

        def resolve(name):
            seen = set()
            while name in aliases and name not in seen:
                seen.add(name)
                name = aliases[name]
            if layout_net(name) is not None:
                return layout_net(name)
            if name not in inner:
                raise SystemExit(f"{module}: mapped net {name} has no driver")
            return inner[name]

        def target(cell):
            points = []
            for pin, name in cell["pins"].items():
                net = resolve(name)
                if net in layout["nets"]:
                    place = net_place(net)
                    if place:
                        points.append(place)
                for key in [name] + [k for k, v in aliases.items() if v == name]:
                    points.extend(output_places.get(key, []))
                for other in mapped:
                    if other is not cell and (module, other["name"]) in placed \
                            and net in [resolve(n) for n in other["pins"].values()]:
                        points.append(placed[(module, other["name"])][1])
            return mean(points) if points else centre

        # Gates nearest the layout's own nets first, then the ones between
        # them. A nearer gate can take the one cell within reach that a later
        # gate alone can use: the later gate then goes first, and the group
        # is placed again.
        first = []
        free_before = dict(free)
        while True:
            order = sorted(mapped, key=lambda cell: (cell["name"] not in first,
                                                     -sum(1 for name in cell["pins"].values() if resolve(name) in layout["nets"])))
            short = None
            for cell in order:
                place = target(cell)
                kind = cell["master"]
                choices = [name for name in free if name in near and tie_choices(library, kind, free[name]["kind"]) is not None]
                if not choices:
                    short = cell
                    break
                best = min(choices, key=lambda name: (span(place_of(name), place) + weak(free[name]["kind"])
                                                      + extra_pins(kind, free[name]["kind"]), name))
                placed[(module, cell["name"])] = (best, place_of(best), place, kind, free[best]["kind"])
                del free[best]
            if short is None:
                break
            if short["name"] in first:
                raise SystemExit(f"no free cell computes {short['master']} for {module} gate {short['name']}")
            first.append(short["name"])
            free.clear()
            free.update(free_before)
            for cell in mapped:
                placed.pop((module, cell["name"]), None)

        for out_net, (gate, *_rest) in sorted(absorbed.items()):
            if aliases.get(names[out_net]) is not None and resolve(names[out_net]) != out_net:
                raise SystemExit(f"{module}: {out_net} would be a plain connection")
            lines.append(f"revc_release_output {{{gate}}}")
        for net in sorted(set(inner.values()) - set(absorbed)):
            lines.append(f"revc_add_net {{{net}}}")
        for cell in mapped:
            spare, _, _, kind, spare_kind = placed[(module, cell["name"])]
            lines.append(f"revc_use_freed {{{spare}}}" if spare in freed else f"revc_use_spare {{{spare}}}")
            ties = tie_choices(library, kind, spare_kind)
            lib = library[spare_kind]
            for pin in sorted(lib.directions):
                if lib.directions[pin] == "input":
                    net = resolve(cell["pins"][ties[pin]])
                elif lib.directions[pin] == "output":
                    mapped_output = next(name for name, direction in library[kind].directions.items()
                                         if direction == "output")
                    net = resolve(cell["pins"][mapped_output])
                else:
                    continue
                lines.append(f"revc_connect {{{spare}}} {pin} {{{net}}}")
        for net in outputs:
            if net not in absorbed:
                rewired_to[net] = resolve(names[net])

    # the layout's pins that take another net
    for cell, pin, net in edits["rewired"]:
        if cell in taken_in:
            continue
        lines.append(f"revc_connect {{{cell}}} {pin} {{{rewired_to.get(net, net)}}}")
    used = {spare for spare, _, _, _, _ in placed.values()}
    for cell in edits["dead"]:
        if cell not in used:
            lines.append(f"revc_leave_dead {{{cell}}}")
    # A net of the layout that the patch gives loads far from its driver
    # reaches them through a spare that buffers it, the nearest to the
    # driver of those that can, the stronger the better: so the driver sees
    # one input, and the far wire a stronger driver.
    buffer_kind = "BUFx2_ASAP7_75t_R"
    connect = re.compile(r"^revc_connect \{([^}]*)\} (\w+) \{([^}]*)\}$")
    far_pins = defaultdict(list)
    for number, line in enumerate(lines):
        match = connect.match(line)
        if not match:
            continue
        cell, pin, net = match.groups()
        if net not in layout["nets"] or net not in arrival:
            continue
        if cell in spares:
            kind = spares[cell]["kind"]
            if library[kind].directions.get(pin) != "input":
                continue
            where = place_of(cell)
        else:
            if layout["cells"][cell]["pins"].get(pin, ("", "INPUT"))[1] != "INPUT":
                continue
            where = (layout["cells"][cell]["x"], layout["cells"][cell]["y"])
        drivers = [(layout["cells"][c]["x"], layout["cells"][c]["y"]) for c, _, d in layout["nets"][net]
                   if d == "OUTPUT" and c != "PORT"]
        if drivers and span(where, drivers[0]) > options.far * 1000:
            far_pins[net].append((number, drivers[0]))
    buffers_placed = []
    buffer_lines = []
    for net, entries in sorted(far_pins.items()):
        if len(entries) < options.far_pins:
            continue
        driver = entries[0][1]
        choices = [name for name in free if name not in freed
                   and tie_choices(library, buffer_kind, free[name]["kind"]) is not None]
        if not choices:
            raise SystemExit(f"no free spare can buffer {net}")

        def strength(kind):
            found = re.search(r"x(\d+)_", kind)
            return int(found.group(1)) if found else 0

        best = min(choices, key=lambda name: (span(place_of(name), driver) + weak(free[name]["kind"])
                                              + extra_pins(buffer_kind, free[name]["kind"])
                                              - 10000 * strength(free[name]["kind"]), name))
        spare_kind = free[best]["kind"]
        del free[best]
        inner_count += 1
        buffered = f"{options.prefix}_net_{inner_count}"
        buffer_lines.append(f"revc_add_net {{{buffered}}}")
        buffer_lines.append(f"revc_use_spare {{{best}}}")
        for pin, direction in sorted(library[spare_kind].directions.items()):
            if direction == "input":
                buffer_lines.append(f"revc_connect {{{best}}} {pin} {{{net}}}")
            elif direction == "output":
                buffer_lines.append(f"revc_connect {{{best}}} {pin} {{{buffered}}}")
        for number, _ in entries:
            lines[number] = lines[number][:lines[number].rindex("{")] + "{" + buffered + "}"
        placed[("buffer", net)] = (best, place_of(best), driver, buffer_kind, spare_kind)
        buffers_placed.append(f"{net}: {len(entries)} loads over {options.far:.0f} um away through {best} "
                              f"({spare_kind.split('_')[0]}, {spares[best]['island']})")
    lines[1:1] = buffer_lines
    for text in buffers_placed:
        say(f"buffered {text}")
    used = {spare for spare, _, _, _, _ in placed.values()}

    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    # what was used, from where, and what is left
    say("used (group, gate, mapped kind as cell kind, cell, island, cell at um, wanted at um, distance um):")
    total = 0.0
    for (module, gate), (spare, (x, y), (tx, ty), kind, spare_kind) in placed.items():
        distance = (abs(x - tx) + abs(y - ty)) / 1000.0
        total += distance
        say(f"  {module} {gate} {kind.split('_')[0]} as {spare_kind.split('_')[0]} {spare} {spares[spare]['island']} "
            f"({x / 1000:.1f}, {y / 1000:.1f}) ({tx / 1000:.1f}, {ty / 1000:.1f}) {distance:.1f}")
    reused = sum(1 for spare in used if spare in freed)
    say(f"spares used: {len(used) - reused} of {spare_count}; gates left without loads used again: {reused} "
        f"of {len(freed)}; summed distance from the wanted places {total:.1f} um")
    say("spares left by island and kind:")
    for island in islands:
        counts = defaultdict(int)
        for name, spare in free.items():
            if spare["island"] == island:
                counts[spare["kind"]] += 1
        taken = sum(1 for spare in used if spares[spare]["island"] == island)
        say(f"  {island}: {taken} used, left " + " ".join(f"{kind.split('_')[0]} {counts[kind]}" for kind in spare_kinds))
    report.close()


if __name__ == "__main__":
    main()
