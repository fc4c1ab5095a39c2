"""Picture of the placed standard cells of a DEF, coloured by unit, with the macros outlined."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

import layout

# units by the instance names that synthesis keeps for registers, clock
# gates and macros; colours from a palette that stays apart for the
# common forms of colour blindness
UNITS = (
    ("ingress", r"u_ingress\.", "#e69f00"),
    ("descriptor queues", r"u_dq\.", "#56b4e9"),
    ("arbiters", r"gen_engine\[\d+\]\.u_arb\.", "#d55e00"),
    ("chunkers", r"gen_engine\[\d+\]\.u_chunker\.", "#009e73"),
    ("TLB", r"u_tlb\.", "#cc79a7"),
    ("completion", r"u_cpl\.", "#0072b2"),
)
CLOCK_TREE = ("clock tree", r"clkbuf_|clkload|mmu_pin_clock", "#000000")
SPARE = ("spare cells", r"spare_", "#f0e442")
OTHER = ("unassigned", None, "#b0b0b0")
MACRO_COLOUR = "#404040"
MARK_COLOUR = "#ff0000"
OUTLINE_COLOUR = "#808080"


def named_unit(name):
    for label, pattern, colour in UNITS + (CLOCK_TREE, SPARE):
        if re.match(pattern, name):
            return label
    return None


def connections(placed, library):
    """For each cell, the cells that its outputs drive and the cells that drive its inputs."""
    loads = {}
    drivers = {}
    for terminals in placed.nets.values():
        sources = []
        sinks = []
        for component, pin in terminals:
            if component == "PIN" or component not in placed.components:
                continue
            master = placed.components[component].master
            direction = library.directions.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                sources.append(component)
            elif direction == "INPUT":
                sinks.append(component)
        for source in sources:
            loads.setdefault(source, set()).update(sinks)
        for sink in sinks:
            drivers.setdefault(sink, set()).update(sources)
    return loads, drivers


def majority(labels):
    counts = Counter(labels)
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def spread(units, cells, neighbours):
    """Labels each unlabelled cell, level by level, with the commonest unit among its labelled neighbours, so
    that a gate takes the unit of the nearest registers and macros that it reaches. Clock tree buffers pass no
    unit on."""
    while True:
        found = {}
        for cell in cells:
            if cell in units:
                continue
            labels = [units[other] for other in neighbours.get(cell, ()) if other in units and units[other] not in (CLOCK_TREE[0], SPARE[0])]
            if labels:
                found[cell] = majority(labels)
        if not found:
            return
        units.update(found)


def assign_units(placed, library):
    """A unit for every standard cell: by name where synthesis kept one, else from the cells it drives, else from
    the cells that drive it."""
    cells = [name for name, component in placed.components.items()
             if not library.is_block(component.master)
             and not layout.is_filler(component.master) and not layout.is_tap(component.master)]
    units = {}
    for name, component in placed.components.items():
        unit = named_unit(layout.plain_name(name))
        if unit:
            units[name] = unit
    named = sum(1 for cell in cells if cell in units)
    loads, drivers = connections(placed, library)
    spread(units, cells, loads)
    by_loads = sum(1 for cell in cells if cell in units) - named
    spread(units, cells, drivers)
    by_drivers = sum(1 for cell in cells if cell in units) - named - by_loads
    for cell in cells:
        units.setdefault(cell, OTHER[0])
    return units, cells, (named, by_loads, by_drivers)


def colour(text):
    return int(text.lstrip("#"), 16)


def draw(placed, library, units, cells, path, width, marked=(), mark_label=""):
    target = db.Layout()
    target.dbu = 0.001
    top = target.create_cell("units")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.set_config("default-font-size", "1")

    def um(value):
        return int(round(value * 1000))

    def box(lx, ly, ux, uy):
        return db.Box(um(lx), um(ly), um(ux), um(uy))

    # a layer for the cells of each unit and one for its macros
    spare_units = (SPARE,) if SPARE[0] in units.values() else ()
    legend = [(label, fill) for label, pattern, fill in UNITS + (CLOCK_TREE,) + spare_units + (OTHER,)]
    layers = {}
    macro_layers = {}
    for index, (label, fill) in enumerate(legend):
        layers[label] = target.layer(index + 1, 0)
        macro_layers[label] = target.layer(index + 1, 1)
    macro_layer = target.layer(100, 0)
    outline_layer = target.layer(101, 0)
    text_layer = target.layer(102, 0)
    mark_layer = target.layer(103, 0)

    for cell in cells:
        component = placed.components[cell]
        if component.x is None:
            continue
        width_um, height_um = library.size[component.master]
        top.shapes(layers[units[cell]]).insert(box(component.x, component.y, component.x + width_um,
                                                   component.y + height_um))

    # macros hatched in the colour of their unit
    for name, component in placed.components.items():
        if library.is_block(component.master) and component.x is not None:
            width_um, height_um = library.size[component.master]
            outline = box(component.x, component.y, component.x + width_um, component.y + height_um)
            top.shapes(macro_layer).insert(outline)
            top.shapes(macro_layers[units.get(name, OTHER[0])]).insert(outline)

    # marked cells: a frame 2 um around each
    for cell in marked:
        component = placed.components[cell]
        width_um, height_um = library.size[component.master]
        top.shapes(mark_layer).insert(box(component.x - 2.0, component.y - 2.0, component.x + width_um + 2.0,
                                          component.y + height_um + 2.0))

    die_lx, die_ly, die_ux, die_uy = placed.die
    top.shapes(outline_layer).insert(db.Path([db.Point(um(die_lx), um(die_ly)), db.Point(um(die_ux), um(die_ly)),
                                              db.Point(um(die_ux), um(die_uy)), db.Point(um(die_lx), um(die_uy)),
                                              db.Point(um(die_lx), um(die_ly))], 0))

    # legend to the right of the die
    key = 6.0
    left = die_ux + 8.0
    marks = [(mark_label, "mark")] if marked else []
    for index, (label, fill) in enumerate(legend + [("macros, hatched by unit", None)] + marks):
        lower = die_uy - (index + 1) * (key + 5.0)
        shape = box(left, lower, left + key, lower + key)
        if fill is None:
            top.shapes(macro_layer).insert(shape)
        elif fill == "mark":
            top.shapes(mark_layer).insert(shape)
        else:
            top.shapes(layers[label]).insert(shape)
        text = db.Text(label, db.Trans(db.Point(um(left + key + 3.0), um(lower + key / 2.0))), um(4.0), 0)
        text.valign = db.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

    view.show_layout(target, False)
    view.clear_layers()

    def show(source, shade, pattern, line_width):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour(shade)
        properties.frame_color = colour(shade)
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)

    # cells solid, macros hatched, outlines and legend text on top
    for index, (label, fill) in enumerate(legend):
        show("%d/0@1" % (index + 1), fill, 0, 0)
    for index, (label, fill) in enumerate(legend):
        show("%d/1@1" % (index + 1), fill, 5, 0)
    show("100/0@1", MACRO_COLOUR, 1, 2)
    show("101/0@1", OUTLINE_COLOUR, 1, 2)
    show("102/0@1", "#000000", 1, 0)
    show("103/0@1", MARK_COLOUR, 1, 3)
    view.max_hier()

    extent = db.DBox(die_lx - 2.0, die_ly - 2.0, left + 90.0, die_uy + 2.0)
    height = int(round(width * extent.height() / extent.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0, extent, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--mark", help="regular expression of instance names to frame")
    parser.add_argument("--mark-label", default="marked cells", help="legend entry of the framed cells")
    arguments = parser.parse_args()

    config = layout.read_config(arguments.config)
    placed = layout.read_def(arguments.def_path)
    library = layout.read_lefs(layout.kit_lefs(config))
    units, cells, (named, by_loads, by_drivers) = assign_units(placed, library)
    print("%d cells: %d by name, %d from the cells they drive, %d from the cells that drive them, %d left" % (
        len(cells), named, by_loads, by_drivers, len(cells) - named - by_loads - by_drivers))
    counts = Counter(units[cell] for cell in cells)
    for label, pattern, fill in UNITS + (CLOCK_TREE, SPARE, OTHER):
        print("  %-18s %6d" % (label, counts[label]))
    marked = []
    if arguments.mark:
        marked = sorted(cell for cell in cells if re.search(arguments.mark, layout.plain_name(cell)))
        if not marked:
            sys.exit("no cell matches --mark %s" % arguments.mark)
        print("  %-18s %6d framed" % (arguments.mark_label, len(marked)))
    draw(placed, library, units, cells, arguments.png, arguments.width, marked, arguments.mark_label)
    print("picture: %s" % arguments.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
