"""Reader of a flat gate-level Verilog netlist and of the kit's cell models."""

import argparse
import re
import sys

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<mark>[(){}\[\]:;,.=#])",
    re.S,
)

MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)

# the models of the kit cover one threshold; the others share their function
THRESHOLD_SUFFIX = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|SL)(\s)")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.loads = {}

    def net(self, name):
        """The net that a name stands for, through assign statements."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def index(self, directions):
        """Loads of each net, as (instance, pin) or (None, output port bit), after the assigns are followed."""
        self.loads = {}
        for instance in self.instances.values():
            pins = directions.get(instance.master, {})
            for pin, nets in instance.pins.items():
                if pins.get(pin) != "input":
                    continue
                for net in nets:
                    self.loads.setdefault(self.net(net), []).append((instance, pin))
        for bit in self.port_bits("output"):
            self.loads.setdefault(self.net(bit), []).append((None, bit))

    def port_bits(self, direction):
        bits = set()
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.add(name)
            else:
                bits.update("%s[%d]" % (name, bit) for bit in range(width[1], width[0] + 1))
        return bits

    def output_net(self, instance, directions):
        for pin, direction in directions.get(instance.master, {}).items():
            if direction == "output" and pin in instance.pins:
                return self.net(instance.pins[pin][0])
        return None


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        yield kind, match.group(kind)


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position]
        return (None, None)

    def take(self, value=None):
        kind, token = self.peek()
        if value is not None and token != value:
            raise ValueError("expected %r, found %r at token %d" % (value, token, self.position))
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def net_reference(self):
        """A list of bit names: a name, a bit of a bus, a constant or a concatenation."""
        kind, token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.net_reference())
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return ["'" + token]
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take()
            if self.peek()[1] == ":":
                raise ValueError("part select of %s is not read" % token)
            self.take("]")
            return ["%s[%s]" % (token, bit)]
        return [token]


def read_netlist(path):
    with open(path) as stream:
        parser = Parser(stream.read())
    netlist = Netlist()
    while parser.peek()[1] is not None:
        keyword = parser.take()
        if keyword == "module":
            netlist.name = parser.take()
            parser.skip_statement()
        elif keyword in ("input", "output", "inout"):
            width = parser.range() if parser.peek()[1] == "[" else None
            while True:
                netlist.ports[parser.take()] = (keyword, width)
                if parser.take() == ";":
                    break
        elif keyword == "wire":
            parser.skip_statement()
        elif keyword == "assign":
            target = parser.net_reference()
            parser.take("=")
            source = parser.net_reference()
            parser.take(";")
            for left, right in zip(target, source):
                netlist.aliases[left] = right
        elif keyword == "endmodule":
            break
        else:
            name = parser.take()
            instance = Instance(name, keyword)
            parser.take("(")
            while parser.peek()[1] == ".":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                if parser.peek()[1] != ")":
                    instance.pins[pin] = parser.net_reference()
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.instances[name] = instance
    return netlist


def read_model_directions(paths):
    """Pin directions of every module in the cell model files, by module name."""
    directions = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for declaration in MODEL_DIRECTION.finditer(match.group(3)):
                names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declaration.group(2))
                for pin in re.findall(r"\w+", names):
                    pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    for name in list(directions):
        if name.endswith("_ASAP7_75t_R"):
            for threshold in ("L", "SL"):
                directions.setdefault(name[:-1] + threshold, directions[name])
    return directions


def write_with_models(source, target, models):
    """Copy of a netlist whose cells of other thresholds name the modelled ones."""
    renamed = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            match = THRESHOLD_SUFFIX.match(line)
            if match and match.group(2) + "R" in models:
                line = THRESHOLD_SUFFIX.sub(r"\1\2R\4", line, count=1)
                renamed += 1
            writing.write(line)
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist for simulation with the kit's cell models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    renamed = write_with_models(arguments.netlist, arguments.out, read_model_directions(arguments.models))
    print("%s: %d cells renamed to the modelled threshold" % (arguments.out, renamed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
