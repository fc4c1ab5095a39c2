"""Scan chains of a placed DEF, traced from scan_in through the SI pins to scan_out."""

import argparse
import re
import sys

import layout


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


class Netlist:
    def __init__(self, placed, library):
        self.placed = placed
        self.library = library
        self.net_of = {}
        for net, terminals in placed.nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def master(self, instance):
        return self.placed.components[instance].master

    def output_net(self, instance):
        for pin, direction in self.library.directions.get(self.master(instance), {}).items():
            if direction == "OUTPUT":
                return self.net_of.get((instance, pin))
        return None

    def reach(self, net):
        """Scan inputs and ports that a net reaches through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in self.placed.nets.get(current, []):
                if instance == "PIN":
                    found.append(("port", layout.plain_name(pin)))
                    continue
                master = self.master(instance)
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", instance))
                elif is_repeater(master) and self.library.directions.get(master, {}).get(pin) == "INPUT":
                    pending.append(self.output_net(instance))
        return found


def port_net(placed, name):
    for pin in placed.pins.values():
        if layout.plain_name(pin.name) == name:
            return pin.net
    return None


def trace_chains(placed, library):
    """Map of chain index to its flops in order, with the problems found."""
    netlist = Netlist(placed, library)
    chains = {}
    problems = []
    ports = sorted(
        (int(match.group(1)), pin.name)
        for pin in placed.pins.values()
        for match in [re.match(r"scan_in\[(\d+)\]$", layout.plain_name(pin.name))]
        if match
    )
    for index, name in ports:
        flops = []
        seen = set()
        reached = netlist.reach(placed.pins[name].net)
        while True:
            following = [target for kind, target in reached if kind == "flop"]
            ends = [target for kind, target in reached if kind == "port" and target.startswith("scan_out")]
            if ends and not following:
                if ends != ["scan_out[%d]" % index]:
                    problems.append("chain %d ends at %s" % (index, ", ".join(ends)))
                break
            if len(following) != 1 or ends:
                problems.append("chain %d forks or stops after %d flops" % (index, len(flops)))
                break
            flop = following[0]
            if flop in seen:
                problems.append("chain %d loops" % index)
                break
            seen.add(flop)
            flops.append(flop)
            reached = netlist.reach(netlist.net_of.get((flop, "QN")))
        chains[index] = flops
    return chains, problems


def unchained_flops(placed, chains):
    chained = set()
    for flops in chains.values():
        chained.update(flops)
    return [name for name, component in placed.components.items()
            if is_scan_flop(component.master) and name not in chained]


def unenabled_scan_pins(placed, library):
    """SE pins of scan flops and clock gates not reached from scan_en."""
    netlist = Netlist(placed, library)
    reached = set()
    pending = [port_net(placed, "scan_en")]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in placed.nets.get(current, []):
            if instance == "PIN":
                continue
            master = netlist.master(instance)
            if pin == "SE":
                reached.add(instance)
            elif is_repeater(master) and library.directions.get(master, {}).get(pin) == "INPUT":
                pending.append(netlist.output_net(instance))
    return [name for name, component in placed.components.items()
            if (is_scan_flop(component.master) or component.master.startswith("ICG"))
            and name not in reached]


def scan_enable_tree(placed, library):
    """Repeaters, largest fanout and levels of the tree under scan_en."""
    netlist = Netlist(placed, library)
    repeaters = 0
    largest = 0
    levels = 0
    level = [port_net(placed, "scan_en")]
    seen = set()
    while level:
        following = []
        for net in level:
            if net is None or net in seen:
                continue
            seen.add(net)
            loads = [(instance, pin) for instance, pin in placed.nets.get(net, []) if instance != "PIN"
                     and library.directions.get(netlist.master(instance), {}).get(pin) == "INPUT"]
            largest = max(largest, len(loads))
            for instance, pin in loads:
                if is_repeater(netlist.master(instance)):
                    repeaters += 1
                    following.append(netlist.output_net(instance))
        following = [net for net in following if net not in seen]
        if following:
            levels += 1
        level = following
    return repeaters, levels, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    arguments = parser.parse_args()

    config = layout.read_config(arguments.config)
    placed = layout.read_def(arguments.def_path)
    library = layout.read_lefs(layout.kit_lefs(config))
    chains, problems = trace_chains(placed, library)
    lengths = [len(flops) for flops in chains.values()]
    for index in sorted(chains):
        print("chain %2d  %4d flops" % (index, len(chains[index])))
    print("chains %d, flops %d, shortest %d, longest %d" % (
        len(chains), sum(lengths), min(lengths, default=0), max(lengths, default=0)))
    print("scan flops outside every chain: %d" % len(unchained_flops(placed, chains)))
    print("SE pins not reached from scan_en: %d" % len(unenabled_scan_pins(placed, library)))
    print("scan_en tree: %d buffers and inverters in %d levels, largest fanout %d" % scan_enable_tree(placed, library))
    for problem in problems:
        print("problem: " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
