"""Scan flush: chains traced in a gate netlist, then shifted through in simulation."""

import argparse
import os
import re
import sys
import time

import bench_run
import gate_netlist

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
BENCH_CHAIN = re.compile(r"^chain (\d+)\b")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.qn_flops = 0
        self.inverters = 0
        self.inverted = False
        self.complete = False
        self.problems = []
        self.simulated = False
        self.bench_line = ""


def is_scan_flop(master, directions):
    pins = directions.get(master, {})
    return "SI" in pins and "SE" in pins


def flop_output(instance, directions):
    """The flop's output pin and whether it inverts."""
    pins = directions.get(instance.master, {})
    if pins.get("Q") == "output":
        return "Q", False
    return "QN", True


def reach(netlist, directions, net, inverted):
    """Scan inputs and output ports that a net reaches through repeaters."""
    found = []
    pending = [(net, inverted, 0)]
    seen = set()
    while pending:
        current, polarity, inverters = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                found.append(("port", pin, polarity, inverters))
            elif is_scan_flop(instance.master, directions):
                if pin == "SI":
                    found.append(("flop", instance, polarity, inverters))
            elif REPEATER.match(instance.master):
                flips = INVERTER.match(instance.master) is not None
                pending.append((netlist.output_net(instance, directions), polarity ^ flips, inverters + flips))
    return found


def trace_chains(netlist, directions):
    width = netlist.ports.get("scan_in", ("input", None))[1]
    chain_count = width[0] - width[1] + 1 if width else 0
    chains = []
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        seen = set()
        reached = reach(netlist, directions, netlist.net("scan_in[%d]" % index), False)
        while True:
            following = [item for item in reached if item[0] == "flop"]
            ends = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
            if ends and not following:
                if len(ends) != 1 or ends[0][1] != "scan_out[%d]" % index:
                    chain.problems.append("ends at %s" % ", ".join(item[1] for item in ends))
                chain.inverted = ends[0][2]
                chain.inverters += ends[0][3]
                chain.complete = True
                break
            if len(following) != 1 or ends:
                chain.problems.append("forks or stops after %d flops" % len(chain.flops))
                break
            flop, polarity, inverters = following[0][1:]
            if flop.name in seen:
                chain.problems.append("loops at %s" % flop.name)
                break
            seen.add(flop.name)
            chain.flops.append(flop.name)
            chain.inverters += inverters
            pin, inverts = flop_output(flop, directions)
            chain.qn_flops += inverts
            output = netlist.net(flop.pins[pin][0]) if pin in flop.pins else None
            reached = reach(netlist, directions, output, polarity ^ inverts)
    return chains


def read_report(path):
    """Length, first and last flop of each chain in the flow's scan report."""
    chains = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError("unparsed line in %s: %s" % (path, line.rstrip()))
            chains[int(fields[0])] = (int(fields[1]), fields[2].replace("\\", ""), fields[3].replace("\\", ""))
    return chains


def compare_report(chains, report):
    for chain in chains:
        if chain.index not in report:
            chain.problems.append("missing from the report")
            continue
        length, first, last = report[chain.index]
        if length != len(chain.flops):
            chain.problems.append("report gives %d flops, netlist %d" % (length, len(chain.flops)))
        elif chain.flops and (first != chain.flops[0] or last != chain.flops[-1]):
            chain.problems.append("report gives ends %s and %s, netlist %s and %s"
                                  % (first, last, chain.flops[0], chain.flops[-1]))
    extra = sorted(set(report) - {chain.index for chain in chains})
    return ["report lists chains the netlist lacks: %s" % extra] if extra else []


def write_package(chains, path):
    lengths = [len(chain.flops) if chain.complete else 0 for chain in chains]
    with open(path, "w") as stream:
        stream.write("package scan_chains_pkg;\n")
        stream.write("  localparam int CHAIN_COUNT = %d;\n" % len(chains))
        stream.write("  localparam int CHAIN_LONGEST = %d;\n" % max(lengths, default=0))
        stream.write("  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{%s};\n" % ", ".join(map(str, lengths)))
        stream.write("  localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{%s};\n"
                     % ", ".join(str(int(chain.inverted)) for chain in chains))
        stream.write("endpackage\n")


def verdict(chains, failures):
    passed = 0
    failed = 0
    for chain in chains:
        ok = chain.simulated and not chain.problems
        detail = "%d flops, %d QN-only, %d inverters, %s" % (
            len(chain.flops), chain.qn_flops, chain.inverters, "inverted" if chain.inverted else "not inverted")
        print("%s  chain %2d  %s" % ("pass" if ok else "FAIL", chain.index, detail))
        for problem in chain.problems:
            print("      " + problem)
        if not chain.simulated:
            print("      " + chain.bench_line)
        passed += ok
        failed += not ok
    for failure in failures:
        print("FAIL  " + failure)
    failed += len(failures)
    print("scan-flush: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's chain report")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs the bench on OUT/scan_chains_pkg.sv and OUT/netlist.v")
    parser.add_argument("--chains", type=int, required=True, help="chain count that the flow builds")
    parser.add_argument("--longest", type=int, required=True, help="flops that a chain may hold")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    failures = [("missing file: %s" % path) for path in [arguments.netlist, arguments.report] + arguments.models
                if not os.path.isfile(path)]
    if failures:
        return verdict([], failures)
    os.makedirs(arguments.out, exist_ok=True)

    # trace
    start = time.time()
    try:
        directions = gate_netlist.read_model_directions(arguments.models)
        netlist = gate_netlist.read_netlist(arguments.netlist)
        netlist.index(directions)
        chains = trace_chains(netlist, directions)
        failures += compare_report(chains, read_report(arguments.report))
    except (OSError, ValueError, KeyError, IndexError) as error:
        return verdict([], ["netlist or report not read: %s" % error])
    scan_flops = {name for name, instance in netlist.instances.items() if is_scan_flop(instance.master, directions)}
    unchained = scan_flops - {name for chain in chains for name in chain.flops}
    if unchained:
        failures.append("%d scan flops in no chain, such as %s" % (len(unchained), min(unchained)))
    if len(chains) != arguments.chains:
        failures.append("%d chains, against %d" % (len(chains), arguments.chains))
    lengths = [len(chain.flops) for chain in chains]
    if max(lengths, default=0) > arguments.longest:
        failures.append("a chain of %d flops, over the limit of %d" % (max(lengths), arguments.longest))
    print("traced %d chains of %d to %d flops, %d scan flops, in %.0f s"
          % (len(chains), min(lengths, default=0), max(lengths, default=0), len(scan_flops), time.time() - start))

    # simulation
    write_package(chains, os.path.join(arguments.out, "scan_chains_pkg.sv"))
    renamed = gate_netlist.write_with_models(arguments.netlist, os.path.join(arguments.out, "netlist.v"),
                                             directions)
    print("netlist copy with %d cells renamed to the modelled threshold" % renamed)
    lines, problems, seconds = bench_run.run(arguments.simulate, os.path.join(arguments.out, "simulation.log"),
                                             arguments.timeout, "scan-flush")
    failures += problems
    results = {}
    for item, ok, detail in lines:
        chain = BENCH_CHAIN.match(item)
        if chain:
            results[int(chain.group(1))] = (ok, "%s: %s" % (item, detail))
        else:
            failures.append("unparsed result: %s" % item)
    print("simulated in %.0f s" % seconds)

    # verdict by chain
    for chain in chains:
        chain.simulated, chain.bench_line = results.get(chain.index, (False, "no result from the bench"))
    return verdict(chains, failures)


if __name__ == "__main__":
    sys.exit(main())
