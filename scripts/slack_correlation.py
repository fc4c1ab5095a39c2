"""Endpoint slack of the flow's own timing against sign-off's, at one corner."""

import argparse
import re
import sys


def read_flow(path, side):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                sys.exit("%s:%d: unparsed line" % (path, number))
            if fields[0] == side:
                slacks[fields[1]] = float(fields[2]) * 1000.0
    return slacks


def read_signoff(path, side):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit("%s: short slack line: %s" % (path, line.strip()))
            name = fields[5]
            value = float(fields[4]) * 1000.0
            slacks[name] = min(value, slacks.get(name, value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="endpoint file of scripts/clock_report.tcl")
    parser.add_argument("--signoff", required=True, help="sta.tsv of sign-off's timing at the same corner")
    parser.add_argument("--side", choices=("min", "max"), default="min")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--match", help="only endpoints whose name matches this regular expression")
    parser.add_argument("--bound", type=float, help="fail where flow and sign-off differ by more ps")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow, arguments.side)
    signoff = read_signoff(arguments.signoff, arguments.side)
    if arguments.match:
        pattern = re.compile(arguments.match)
        signoff = {name: value for name, value in signoff.items() if pattern.search(name)}
    if not flow or not signoff:
        sys.exit("no %s slack read (flow %d, sign-off %d endpoints)" % (arguments.side, len(flow), len(signoff)))
    worst = sorted(signoff, key=signoff.get)[:arguments.worst]
    missing = [name for name in worst if name not in flow]
    if missing:
        sys.exit("%d of sign-off's worst endpoints have no flow slack, first %s" % (len(missing), missing[0]))

    gaps = sorted(flow[name] - signoff[name] for name in worst)
    mean = sum(gaps) / len(gaps)
    print("%s slack, sign-off's %d worst endpoints of %d; ps" % (arguments.side, len(worst), len(signoff)))
    print("  sign-off worst %7.2f, flow worst %7.2f (all endpoints)" % (min(signoff.values()), min(flow.values())))
    print("  flow less sign-off: least %6.2f, mean %6.2f, 95th percentile %6.2f, most %6.2f" % (
        gaps[0], mean, gaps[int(0.95 * (len(gaps) - 1))], gaps[-1]))
    print("  %-60s %9s %9s %7s" % ("endpoint", "sign-off", "flow", "gap"))
    for name in worst[:10]:
        print("  %-60s %9.2f %9.2f %7.2f" % (name, signoff[name], flow[name], flow[name] - signoff[name]))
    if arguments.bound is not None:
        apart = [name for name in worst if abs(flow[name] - signoff[name]) > arguments.bound]
        if apart:
            print("  %d endpoints differ by more than %.2f ps, first %s" % (len(apart), arguments.bound, apart[0]))
            return 1
        print("  all %d within %.2f ps" % (len(worst), arguments.bound))
    return 0


if __name__ == "__main__":
    sys.exit(main())
