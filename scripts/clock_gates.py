"""Clock gates on each engine's and each instance's state in a placed DEF."""

import argparse
import re
import sys

import layout

# an engine: its arbiter, its chunker, its completion queue, its TLB miss entry
ENGINE_STATE = (
    r"^gen_engine\[(\d+)\]\.u_arb\.",
    r"^gen_engine\[(\d+)\]\.u_chunker\.",
    r"^u_cpl\.gen_cpl_queue\[(\d+)\]\.",
    r"^u_tlb\.gen_entry\[(\d+)\]\.",
)
# an instance: its configuration, its queue cursor, its completion state
INSTANCE_STATE = (
    r"^u_ingress\.gen_config\[(\d+)\]\.",
    r"^u_dq\.gen_queue\[(\d+)\]\.",
    r"^u_cpl\.gen_inst\[(\d+)\]\.",
)


def gated_registers(placed, gate):
    """Registers on the net of the gate's GCLK, through clock buffers."""
    net_of = {}
    for net, terminals in placed.nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    count = 0
    pending = [net_of.get((gate, "GCLK"))]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in placed.nets.get(net, []):
            if instance == "PIN":
                continue
            master = placed.components[instance].master
            if pin == "CLK" and master.startswith(("SDFH", "DFF")):
                count += 1
            elif master.startswith(("BUF", "CLKBUF", "INV")) and pin == "A":
                pending.append(net_of.get((instance, "Y")))
    return count


def gate_groups(placed, patterns, count):
    """Gates of each index, for every pattern of named state; a gate that
    clocks no register (a macro's clock gate) is not one of them."""
    groups = {(pattern, index): [] for pattern in patterns for index in range(count)}
    for name, component in placed.components.items():
        if not component.master.startswith("ICG"):
            continue
        if gated_registers(placed, name) == 0:
            continue
        for pattern in patterns:
            match = re.search(pattern, layout.plain_name(name))
            if match and int(match.group(1)) < count:
                groups[(pattern, int(match.group(1)))].append(name)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--engines", type=int, default=8)
    parser.add_argument("--instances", type=int, default=8)
    arguments = parser.parse_args()

    placed = layout.read_def(arguments.def_path)
    gates = [name for name, component in placed.components.items() if component.master.startswith("ICG")]
    idle = [name for name in gates if gated_registers(placed, name) == 0]
    print("clock gates: %d, of which %d clock no register" % (len(gates), len(idle)))
    missing = []
    for title, patterns, count in (("engine", ENGINE_STATE, arguments.engines),
                                   ("instance", INSTANCE_STATE, arguments.instances)):
        groups = gate_groups(placed, patterns, count)
        for index in range(count):
            names = []
            registers = 0
            for pattern in patterns:
                found = groups[(pattern, index)]
                if not found:
                    missing.append("%s %d: %s" % (title, index, pattern))
                names.extend(found)
                registers += sum(gated_registers(placed, name) for name in found)
            print("%-8s %d  %2d gates  %5d registers" % (title, index, len(names), registers))
    for group in missing:
        print("no clock gate on " + group)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
