"""Copy of a scan netlist with one fault in the middle of one chain.

enable: the flop's SE is tied low, so in shift it loads its D pin; the
        chain is still whole as a netlist, and only the flush can find it.
bypass: the flop's SI takes the output of the flop two places before it,
        so the flop between them leaves the chain.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

import gate_netlist  # noqa: E402
import scan_flush  # noqa: E402


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def set_pin(text, instance, pin, net):
    """Text with one pin of one instance connected to another net."""
    header = r"^\s*" + re.escape(instance.master) + r"\s+" + re.escape(verilog_name(instance.name).rstrip()) + r"\s*\("
    start = re.search(header, text, re.M)
    if not start:
        raise ValueError("instance %s not found" % instance.name)
    end = text.index(";", start.end())
    statement = text[start.end():end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", ".%s(%s)" % (pin, net), statement)
    if count != 1:
        raise ValueError("pin %s of %s not found" % (pin, instance.name))
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=("enable", "bypass"), required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = gate_netlist.read_model_directions(arguments.models)
    netlist = gate_netlist.read_netlist(arguments.netlist)
    netlist.index(directions)
    chain = scan_flush.trace_chains(netlist, directions)[arguments.chain]
    middle = len(chain.flops) // 2
    flop = netlist.instances[chain.flops[middle]]
    with open(arguments.netlist) as stream:
        text = stream.read()

    if arguments.fault == "enable":
        text = set_pin(text, flop, "SE", "1'b0")
    else:
        earlier = netlist.instances[chain.flops[middle - 2]]
        pin = scan_flush.flop_output(earlier, directions)[0]
        text = set_pin(text, flop, "SI", verilog_name(earlier.pins[pin][0]))

    with open(arguments.out, "w") as stream:
        stream.write(text)
    print("chain %d, flop %d of %d (%s): %s fault" % (arguments.chain, middle, len(chain.flops), flop.name, arguments.fault))
    return 0


if __name__ == "__main__":
    sys.exit(main())
