"""Cell density of the deep-queue derivative's regions on a placed or routed DEF.

The band is the part of the core south of the lower queue row's halo and
east of u_tlb_ram[1]'s halo, along the engine pins; the west column lies
between the TLB macros' halo and the queue block's, over the band; the east
region between the queue block's halo and the semaphore and count pairs'
(KLADNO-CES floorplan, Deep-queue derivative). The report gives each
region's row area, the standard-cell area placed in it and their ratio, and
the cells that stand in the queue pairs' channels. Fillers and taps are left
out; spare cells count. The script fails if it finds no macro of a region's
edge, no row, or no cell in a region."""

import argparse
import sys

import layout

HALO = 2.5


def boxes(placed, library, master, stem):
    found = []
    for name, component in placed.components.items():
        if component.master == master and stem in name and component.x is not None:
            width, height = library.size[master]
            found.append((component.x, component.y, component.x + width, component.y + height))
    return sorted(found)


def overlap(first, second):
    return max(0.0, min(first[2], second[2]) - max(first[0], second[0])) * \
        max(0.0, min(first[3], second[3]) - max(first[1], second[1]))


def regions_of(placed):
    """The plan's regions on a placed DEF: (name, (lx, ly, ux, uy)) in um, and the library."""
    library = layout.read_lefs(layout.kit_lefs({"MACRO_MASTERS": "fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_128x64"}))
    core_lx, core_ly, core_ux, core_uy = placed.core()
    tlb = boxes(placed, library, "fakeram_256x128", "u_tlb_ram")
    queues = boxes(placed, library, "fakeram7_256x256", "u_dq_ram")
    pairs = boxes(placed, library, "fakeram_256x64", "u_sem_ram") + boxes(placed, library, "fakeregfile_128x64", "u_cnt_ram")
    if len(tlb) != 2 or len(queues) != 8 or len(pairs) != 4:
        sys.exit("band report: found %d TLB, %d queue and %d semaphore and count macros" % (len(tlb), len(queues), len(pairs)))
    tlb1 = min(tlb, key=lambda box: box[1])
    lower_row = min(box[1] for box in queues)
    band = (tlb1[2] + HALO, core_ly, core_ux, lower_row - HALO)
    block_left = min(box[0] for box in queues)
    block_right = max(box[2] for box in queues)
    west = (tlb1[2] + HALO, lower_row - HALO, block_left - HALO, core_uy)
    east = (block_right + HALO, lower_row - HALO, min(box[0] for box in pairs) - HALO, core_uy)

    # the channels of the facing pairs, over both rows
    ordered = sorted(queues)
    lefts = sorted({box[0] for box in ordered})
    channels = []
    for index in range(0, len(lefts), 2):
        left = [box for box in ordered if box[0] == lefts[index]]
        right = [box for box in ordered if box[0] == lefts[index + 1]]
        channels.append((left[0][2] + HALO, min(box[1] for box in left), right[0][0] - HALO, max(box[3] for box in left)))

    regions = [("band", band), ("west", west), ("east", east)] + \
        [("channel %d" % index, box) for index, box in enumerate(channels)]
    return regions, library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()

    placed = layout.read_def(arguments.def_path)
    regions, library = regions_of(placed)
    band = regions[0][1]
    row_area = {name: 0.0 for name, box in regions}
    for row in placed.rows:
        for name, box in regions:
            row_area[name] += overlap(row, box)

    cell_area = {name: 0.0 for name, box in regions}
    cells = {name: 0 for name, box in regions}
    total = 0.0
    for component in placed.components.values():
        if component.x is None or library.is_block(component.master) or layout.is_filler(component.master) \
                or layout.is_tap(component.master):
            continue
        width, height = library.size[component.master]
        total += width * height
        centre_x = component.x + width / 2.0
        centre_y = component.y + height / 2.0
        for name, box in regions:
            if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                cell_area[name] += width * height
                cells[name] += 1
    for name, box in regions[:3]:
        if row_area[name] <= 0 or cells[name] == 0:
            sys.exit("band report: no rows or no cells in the %s %s" % (name, box))
    print("region       x_um            y_um            rows_um2  cells   cell_um2  density")
    for name, box in regions:
        density = 100.0 * cell_area[name] / row_area[name] if row_area[name] else 0.0
        print("%-11s %6.1f-%6.1f  %6.1f-%6.1f  %9.1f %6d %9.1f  %6.1f %%" % (
            name, box[0], box[2], box[1], box[3], row_area[name], cells[name], cell_area[name], density))
    print("band holds %.1f %% of the standard-cell area (%.1f um2)" % (100.0 * cell_area["band"] / total, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
