"""Floorplan check of a placed DEF against the settings of flow/config.mk.

--plan compact checks the compact derivative's macro plan (KLADNO-CES
floorplan, Compact derivative): the two TLB macros as a step, u_tlb_ram[0]
flush with the north-west corner as MY and u_tlb_ram[1] on the south edge
as R0, east of the first's halo. --plan deep checks the deep-queue
derivative's (KLADNO-CES floorplan, Deep-queue derivative): the two TLB
macros flush west as MY at the two ends of the west edge, and the
fakeram7_256x256 queue macros in two rows of facing pairs, the upper row
over the lower one, above the band along the south edge. Several --config
files are read in order, a later one overriding an earlier one's
settings."""

import argparse
import re
import sys

import floorplan_figures
import layout
import scan_chains

ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
TOP_SIGNAL_LAYER = 7
EDGE_TOLERANCE = 0.5
PLACE_TOLERANCE = 0.01

# macro arrays: instance stem, master, count
MACRO_ARRAYS = (
    ("u_tlb_ram", "fakeram_256x128", 2),
    ("u_dq_ram", "fakeram7_64x256", 8),
    ("u_sem_ram", "fakeram_256x64", 2),
    ("u_cnt_ram", "fakeregfile_128x64", 2),
)

PIN_SIDES = (
    (r"flt_", "north"),
    (r"ing_", "north"),
    (r"sem_", "north"),
    (r"eng_", "south"),
    (r"mmu_", "west"),
    (r"(clk|rst_n|scan_en|scan_in|scan_out)\b", "east"),
)


class Report:
    def __init__(self):
        self.results = []

    def check(self, name, passed, detail):
        self.results.append((name, passed))
        print("%s  %-22s %s" % ("pass" if passed else "FAIL", name, detail))

    def failures(self):
        return [name for name, passed in self.results if not passed]


def instance_index(name, stem):
    """3 in u_dq.u_dq_ram[3].u_macro or in u_dq.gen_queue[3].u_dq_ram.u_macro"""
    plain = layout.plain_name(name)
    match = re.search(stem + r"\D*?(\d+)", plain) or re.search(r"(\d+)\D*" + stem, plain)
    return int(match.group(1)) if match else -1


def macro_box(component, library):
    width, height = library.size[component.master]
    return component.x, component.y, component.x + width, component.y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, placed, library, settings):
    result = floorplan_figures.figures(placed, library)
    target = float(settings["FLOORPLAN_UTILISATION"])
    tolerance = float(settings["FLOORPLAN_UTILISATION_TOLERANCE"])
    utilisation = result["utilisation"]
    report.check("utilisation", abs(utilisation - target) <= tolerance,
                 "%.2f %% against %.0f %% +- %.0f" % (utilisation, target, tolerance))

    aspect = float(settings["FLOORPLAN_ASPECT"])
    aspect_tolerance = float(settings["FLOORPLAN_ASPECT_TOLERANCE"])
    measured = result["aspect"]
    report.check("aspect", abs(measured - aspect) <= aspect_tolerance and result["core_width"] > result["core_height"],
                 "core %.3f x %.3f um, %.3f:1 against %.2f:1 wider than tall" % (
                     result["core_width"], result["core_height"], measured, aspect))


def macro_arrays(plan):
    if plan == "deep":
        return tuple((stem, "fakeram7_256x256" if stem == "u_dq_ram" else master, count)
                     for stem, master, count in MACRO_ARRAYS)
    return MACRO_ARRAYS


def find_macros(placed, library, plan):
    found = {}
    problems = []
    arrays = macro_arrays(plan)
    for stem, master, count in arrays:
        members = {}
        for name, component in placed.components.items():
            if component.master == master and stem in name:
                members[instance_index(name, stem)] = component
        if sorted(members) != list(range(count)):
            problems.append("%s: found indexes %s of %d" % (stem, sorted(members), count))
        found[stem] = members
    others = [name for name, component in placed.components.items()
              if library.is_block(component.master)
              and not any(stem in name for stem, master, count in arrays)]
    if others:
        problems.append("macros outside the plan: %s" % ", ".join(others))
    return found, problems


def check_macros(report, placed, library, settings, plan):
    core_lx, core_ly, core_ux, core_uy = placed.core()
    core_width = core_ux - core_lx
    core_height = core_uy - core_ly
    found, problems = find_macros(placed, library, plan)
    report.check("macros found", not problems, "; ".join(problems) or "14 macros by master and name")

    rotated = ["%s %s" % (layout.plain_name(component.name), component.orient)
               for members in found.values() for component in members.values()
               if component.orient not in ALLOWED_ORIENTATIONS]
    report.check("macro orientation", not rotated, ", ".join(rotated) or "all R0 or MY")

    faults = []
    channel = float(settings["MACRO_CHANNEL"])

    if plan == "compact":
        # TLB step: u_tlb_ram[0] in the north-west corner, pins east;
        # u_tlb_ram[1] on the south edge east of its halo, pins west
        halo = float(settings["MACRO_HALO"])
        tlb = found["u_tlb_ram"]
        if 0 in tlb:
            lx, ly, ux, uy = macro_box(tlb[0], library)
            if abs(lx - core_lx) > PLACE_TOLERANCE or core_uy - uy > 0.27 + PLACE_TOLERANCE or tlb[0].orient != "FN":
                faults.append("TLB 0 not in the north-west corner as MY")
        if 1 in tlb:
            lx, ly, ux, uy = macro_box(tlb[1], library)
            if abs(ly - core_ly) > PLACE_TOLERANCE or tlb[1].orient != "N":
                faults.append("TLB 1 not on the south edge as R0")
            if 0 in tlb and lx < macro_box(tlb[0], library)[2] + 2 * halo - PLACE_TOLERANCE:
                faults.append("TLB 1 within TLB 0's halo")
    else:
        # TLB flush with the west edge, pins facing east
        for index, component in found["u_tlb_ram"].items():
            if abs(component.x - core_lx) > PLACE_TOLERANCE or component.orient != "FN":
                faults.append("TLB %d not flush west as MY" % index)
    if plan == "deep":
        # TLB 0 at the north end of the west edge, TLB 1 at the south end
        tlb = found["u_tlb_ram"]
        if 0 in tlb and core_uy - macro_box(tlb[0], library)[3] > 0.27 + PLACE_TOLERANCE:
            faults.append("TLB 0 not at the north end of the west edge")
        if 1 in tlb and abs(macro_box(tlb[1], library)[1] - core_ly) > PLACE_TOLERANCE:
            faults.append("TLB 1 not at the south end of the west edge")

    # queue macros: facing pairs in the upper middle, the left one mirrored;
    # in the deep plan, two rows above the south band, the upper over the lower
    for index, component in found["u_dq_ram"].items():
        lx, ly, ux, uy = macro_box(component, library)
        wanted = "FN" if index % 2 == 0 else "N"
        if component.orient != wanted:
            faults.append("DQ %d is %s, its pair needs %s" % (index, component.orient, wanted))
        lowest = core_ly + (0.1 * core_height if plan == "deep" else core_height / 3.0)
        if ly < lowest or lx < core_lx + 0.1 * core_width or ux > core_lx + 0.9 * core_width:
            faults.append("DQ %d outside the %s" % (index, "rows above the south band" if plan == "deep" else "upper middle"))
    if plan == "deep":
        dq = found["u_dq_ram"]
        for upper in range(4):
            if upper in dq and upper + 4 in dq:
                if abs(dq[upper].x - dq[upper + 4].x) > PLACE_TOLERANCE or dq[upper].y <= dq[upper + 4].y:
                    faults.append("DQ %d not over DQ %d" % (upper, upper + 4))
    for left in range(0, 8, 2):
        if left in found["u_dq_ram"] and left + 1 in found["u_dq_ram"]:
            first = found["u_dq_ram"][left]
            second = found["u_dq_ram"][left + 1]
            gap = second.x - macro_box(first, library)[2]
            if abs(first.y - second.y) > PLACE_TOLERANCE or abs(gap - channel) > 0.1:
                faults.append("DQ %d and %d do not face across a %.1f um channel (%.2f)" % (left, left + 1, channel, gap))

    # semaphore and count macros: facing pairs in the upper east, flush east
    for stem in ("u_sem_ram", "u_cnt_ram"):
        members = found[stem]
        for index, component in members.items():
            lx, ly, ux, uy = macro_box(component, library)
            wanted = "FN" if index == 0 else "N"
            if component.orient != wanted:
                faults.append("%s %d is %s, needs %s" % (stem, index, component.orient, wanted))
            if ly < core_ly + core_height / 3.0 or lx < core_lx + 0.75 * core_width:
                faults.append("%s %d outside the upper east" % (stem, index))
        if 1 in members and abs(macro_box(members[1], library)[2] - core_ux) > PLACE_TOLERANCE:
            faults.append("%s 1 not flush east" % stem)
    report.check("macro regions", not faults, "; ".join(faults) or "%s, SEM and CNT upper east" % {
        "compact": "TLB step on the west, DQ upper middle",
        "deep": "TLB at both ends of the west edge, DQ in two rows over the south band",
        "release": "TLB west, DQ upper middle"}[plan])


def check_keepouts(report, placed, library, settings):
    halo = float(settings["MACRO_HALO"])
    keepouts = []
    for component in placed.components.values():
        if library.is_block(component.master) and component.x is not None:
            lx, ly, ux, uy = macro_box(component, library)
            keepouts.append((lx - halo + PLACE_TOLERANCE, ly - halo + PLACE_TOLERANCE,
                             ux + halo - PLACE_TOLERANCE, uy + halo - PLACE_TOLERANCE, component.name))
    rows = [row for row in placed.rows if any(overlaps(row, box) for box in keepouts)]
    cells = []
    for component in placed.components.values():
        if library.is_block(component.master) or component.x is None:
            continue
        width, height = library.size[component.master]
        box = (component.x, component.y, component.x + width, component.y + height)
        if any(overlaps(box, keepout) for keepout in keepouts):
            cells.append(layout.plain_name(component.name))
    report.check("keep-outs", halo > 0 and bool(keepouts) and not rows and not cells,
                 "%d macros with %.1f um halos, %d rows and %d cells inside them%s" % (
                     len(keepouts), halo, len(rows), len(cells), (": " + ", ".join(cells[:3])) if cells else ""))


def pin_side(pin, die):
    die_lx, die_ly, die_ux, die_uy = die
    if pin.y >= die_uy - EDGE_TOLERANCE:
        return "north"
    if pin.y <= die_ly + EDGE_TOLERANCE:
        return "south"
    if pin.x <= die_lx + EDGE_TOLERANCE:
        return "west"
    if pin.x >= die_ux - EDGE_TOLERANCE:
        return "east"
    return "inside"


def engine_of(name):
    match = re.match(r"eng_(chunk_valid|chunk_ready|cpl_valid)\[(\d+)\]$", name)
    if match:
        return int(match.group(2))
    match = re.match(r"eng_chunk_data\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 128
    match = re.match(r"eng_cpl_data\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 16
    return None


def check_pins(report, placed):
    signals = [pin for pin in placed.pins.values() if pin.use not in ("POWER", "GROUND")]
    wrong = []
    for pin in signals:
        name = layout.plain_name(pin.name)
        if pin.x is None:
            wrong.append("%s unplaced" % name)
            continue
        side = pin_side(pin, placed.die)
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name):
                if side != wanted:
                    wrong.append("%s on %s, not %s" % (name, side, wanted))
                break
        else:
            wrong.append("%s has no edge rule" % name)
    report.check("pin edges", not wrong, "; ".join(wrong[:4]) + (" and %d more" % (len(wrong) - 4) if len(wrong) > 4 else "")
                 if wrong else "%d pins on their edges" % len(signals))

    # north: faults west of ingress, ingress west of semaphores
    north = {}
    for pin in signals:
        name = layout.plain_name(pin.name)
        group = name.split("_")[0]
        if group in ("flt", "ing", "sem") and pin.x is not None:
            north.setdefault(group, []).append(pin.x)
    order = ["flt", "ing", "sem"]
    north_ok = all(group in north for group in order) and all(
        max(north[first]) < min(north[second]) for first, second in zip(order, order[1:]))
    report.check("north order", north_ok, "flt_* west, ing_* centre, sem_* east" if north_ok else "groups overlap or are missing")

    # south: each engine's ports within its own slice, engine 0 at the west
    spans = {}
    for pin in signals:
        engine = engine_of(layout.plain_name(pin.name))
        if engine is not None and pin.x is not None:
            low, high = spans.get(engine, (pin.x, pin.x))
            spans[engine] = (min(low, pin.x), max(high, pin.x))
    engines = sorted(spans)
    ordered = engines == list(range(len(engines))) and all(
        spans[engine][1] < spans[engine + 1][0] for engine in engines[:-1])
    report.check("engine order", ordered and len(engines) == 8,
                 "8 engines in order from the west" if ordered and len(engines) == 8 else
                 "slices %s" % ", ".join("%d: %.1f-%.1f" % (engine, *spans[engine]) for engine in engines))


def check_scan(report, placed, library, settings):
    chain_count = int(settings["SCAN_CHAINS"])
    chain_max = int(settings["SCAN_CHAIN_MAX"])
    chains, problems = scan_chains.trace_chains(placed, library)
    lengths = [len(flops) for flops in chains.values()]
    outside = scan_chains.unchained_flops(placed, chains)
    unenabled = scan_chains.unenabled_scan_pins(placed, library)
    passed = (len(chains) == chain_count and all(0 < length <= chain_max for length in lengths)
              and not problems and not outside and not unenabled)
    detail = "%d chains of %d to %d flops, %d flops outside, %d SE pins off scan_en" % (
        len(chains), min(lengths, default=0), max(lengths, default=0), len(outside), len(unenabled))
    if problems:
        detail += "; " + "; ".join(problems[:3])
    report.check("scan chains", passed, detail + " (%d of at most %d wanted)" % (chain_count, chain_max))


def check_layers(report, settings):
    faults = []
    for name in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(name)
        if value is None:
            continue
        match = re.match(r"M(\d+)$", value)
        if not match or int(match.group(1)) > TOP_SIGNAL_LAYER:
            faults.append("%s = %s" % (name, value))
    if "MAX_ROUTING_LAYER" not in settings:
        faults.append("MAX_ROUTING_LAYER not set")
    report.check("routing layers", not faults, "; ".join(faults) or "signals on M%d at most" % TOP_SIGNAL_LAYER)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", help="make settings, in order; default flow/config.mk")
    parser.add_argument("--plan", choices=("release", "compact", "deep"), default="release")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.config or ["flow/config.mk"]:
        settings.update(layout.read_config(path))
    placed = layout.read_def(arguments.def_path)
    library = layout.read_lefs(layout.kit_lefs(settings))

    report = Report()
    check_outline(report, placed, library, settings)
    check_macros(report, placed, library, settings, arguments.plan)
    check_keepouts(report, placed, library, settings)
    check_pins(report, placed)
    check_scan(report, placed, library, settings)
    check_layers(report, settings)

    failures = report.failures()
    print("place check: %d checks, %d failing%s" % (
        len(report.results), len(failures), (" (" + ", ".join(failures) + ")") if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
