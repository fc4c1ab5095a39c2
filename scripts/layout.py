"""Readers for the placed DEF, the kit's LEF sizes and flow/config.mk."""

import os
import re


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.row_height = 0.0
        self.components = {}
        self.pins = {}
        self.nets = {}

    def um(self, value):
        return value / self.units

    def core(self):
        """Core box in um: the bounding box of the rows."""
        lx = min(row[0] for row in self.rows)
        ly = min(row[1] for row in self.rows)
        ux = max(row[2] for row in self.rows)
        uy = max(row[3] for row in self.rows)
        return lx, ly, ux, uy


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = None
        self.y = None
        self.orient = None
        self.status = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.layer = None
        self.x = None
        self.y = None
        self.status = None


def plain_name(name):
    """A DEF or database name without its escape characters."""
    return name.replace("\\", "")


def _statements(text):
    return [part.strip() for part in text.split(";") if part.strip()]


def _section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    layout = Layout()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        layout.units = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        layout.die = tuple(layout.um(int(value)) for value in die.groups())

    # rows: name site x y orient DO count BY 1 STEP sx sy
    for match in re.finditer(
        r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text,
        re.M,
    ):
        x = int(match.group(3))
        y = int(match.group(4))
        count_x = int(match.group(6))
        count_y = int(match.group(7))
        step_x = int(match.group(8))
        step_y = int(match.group(9))
        width = count_x * step_x if count_x > 1 else step_x
        height = count_y * step_y if count_y > 1 else 0
        layout.rows.append([layout.um(x), layout.um(y), layout.um(x + width), layout.um(y + height), match.group(1)])

    # a row of one site's height: the least step between row origins
    heights = sorted({row[1] for row in layout.rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper - lower > 1e-6]
    layout.row_height = min(steps) if steps else 0.0
    for row in layout.rows:
        if row[3] == row[1]:
            row[3] = row[1] + layout.row_height

    for statement in _statements(_section(text, "COMPONENTS")):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        component = Component(tokens[1], tokens[2])
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placed:
            component.status = placed.group(1)
            component.x = layout.um(int(placed.group(2)))
            component.y = layout.um(int(placed.group(3)))
            component.orient = placed.group(4)
        layout.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        pin = Pin(tokens[1])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        pin.net = net.group(1) if net else None
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        pin.direction = direction.group(1) if direction else None
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pin.use = use.group(1) if use else None
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        pin.layer = layer.group(1) if layer else None
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if placed:
            pin.status = placed.group(1)
            pin.x = layout.um(int(placed.group(2)))
            pin.y = layout.um(int(placed.group(3)))
        layout.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS")):
        tokens = statement.split()
        if not tokens or tokens[0] != "-":
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layout.nets[tokens[1]] = terminals
    return layout


class Library:
    """Sizes, classes and pin directions of the LEF masters."""

    def __init__(self):
        self.size = {}
        self.kind = {}
        self.directions = {}

    def area(self, master):
        width, height = self.size[master]
        return width * height

    def is_block(self, master):
        return self.kind.get(master, "").startswith("BLOCK")


def read_lefs(paths):
    library = Library()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name = match.group(1)
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            library.size[name] = (float(size.group(1)), float(size.group(2)))
            library.kind[name] = kind.group(1) if kind else ""
            library.directions[name] = dict(
                re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\S+)", body, re.M)
            )
    return library


def read_config(path):
    """Plain assignments of a make file, such as flow/config.mk."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def kit_lefs(config):
    """The ASAP7 cell LEFs of every threshold flavour and the macro LEFs."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    for macro in config.get("MACRO_MASTERS", "").split():
        paths.append(os.path.join(lef_dir, macro + ".lef"))
    return paths


def is_filler(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")
