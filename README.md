# KLADNO-CES

KLADNO-CES is the copy-engine scheduler of a multi-instance GPU. Up to eight
isolated GPU instances share eight copy engines through it: it queues each
instance's transfer descriptors, cuts every transfer into chunks that never
cross a 2 MiB page, translates them through a four-way TLB shared by all
instances, hands them to the engines by deficit round robin, and writes one
semaphore for each transfer in queue order. A fault halts only its own
instance. The block is one flat level, `kladno_ces`, in SystemVerilog for
ASAP7 at 850 MHz, with about 52,000 cells and 14 SRAM macros. Revision B adds
a check of the write-permission bit on every destination translation, taken
as an ECO on the signed-off layout: a chunk bound for a read-only page faults
its instance instead of issuing. In every design both ingress readies are
low from the first cycle of reset, so that no packet moves into a pin
register that the reset clears. The 1 GHz grade is revision B at 1.000 ns,
laid out anew as a drop-in for the same chip floorplan: the same die, pin
shapes and pin order, with spare-cell islands for later changes; its layout
is made from units without the readies' clear, which is taken into it in
metal on one spare AND2. Revision C
adds a check of the read-permission bit on every source translation (code
4), taken into the grade's signed-off layout in metal alone, on its spare
cells and the gates that the change frees: no cell added, removed, moved or
resized. The compact derivative is revision C's function at 850 MHz, laid
out anew in an outline 12.67% smaller than release 1.0's, with release
1.0's pin edges and pin order, for a chip floorplan that gives the block
less area. The low-power derivative is the compact derivative with a clock
gate in front of each of the 16 macro clock pins, in the compact's die and
pin shapes: each macro is clocked only in the cycles that read or write
it, which takes the drawn workload's power from 93.7 to 66.9 mW (29% less).
The deep-queue derivative is the low-power derivative's function with
each instance's descriptor queue 256 transfers deep instead of 64, in
eight `fakeram7_256x256` macros, for a GPU whose host posts more work to
an instance before it waits; it is laid out anew in an outline of its own
(69,470.8 um2, derived at 52%) with release 1.0's pin edges and order.

![Routed layout of the deep-queue derivative](runs/kladno_ces_deep.png)

![Placed cells of the deep-queue derivative by unit, macro clock gates framed](runs/kladno_ces_deep_units.png)

The pictures are the routed block of the deep-queue derivative from run
`signoff-501737a` (commit `501737a`) and its placed cells coloured by unit, the spare
cells in yellow and the 16 macro clock gates framed in red beside the
clock pins of their macros: the two TLB macros at the two ends of the west
edge with the MMU pins between them, the eight `fakeram7_256x256` queue
macros in two rows of facing pairs, the semaphore and count macros on the
east, and the chunkers along the engine ports in the band under the queue
rows; `runs/kladno_ces_deep_drop.png` is its static drop map (VDD left,
VSS right). `runs/kladno_ces_lp.png` and `runs/kladno_ces_lp_units.png`
show the low-power derivative from the same run: the two TLB
macros as a step on the west, the eight descriptor-queue macros in facing
pairs, the semaphore and count macros on the east, and the chunkers along
the engine ports on the south, as in the compact derivative
(`runs/kladno_ces_compact.png` and `runs/kladno_ces_compact_units.png`,
the same run).
`runs/kladno_ces_1ghz.png` and `runs/kladno_ces_1ghz_units.png` show the
routed block of the 1 GHz grade with the readies' clear in metal, from
run `signoff-59b2f4c`: the TLB macros on the west edge, the eight
descriptor-queue macros in facing pairs, the semaphore and count macros on
the east, the clock tree, and the chunkers along the engine ports on the
south, and its placed cells coloured by unit, the spare cells in yellow.
`runs/kladno_ces.png` and `runs/kladno_ces_units.png` show the frozen
design's routed block and placed cells from its layout of commit `65fe76c`
(run `frozen-t2`, signed off in run `signoff-65fe76c`), and `runs/kladno_ces_1ghz_eco.png` revision C's routed block
(run `signoff-59b2f4c`), which differs from the grade's only in the
wiring of 60 nets (KLADNO-CES floorplan, Revision C in metal).

## Targets and results

The frozen design is the RTL of the freeze (commit `b1eb6e7`) with the
readies' clear of the first reset register (commit `65fe76c`), laid out
anew by its flow (run `frozen-t2`). The ECO is revision B on that frozen
database. The 1 GHz grade is revision B with the grade's RTL changes
(commit `aef8c97`), laid out by the flow of commit `7422def` from units
without the readies' clear (`grade_1ghz/reset_ready.patch` taken out of a
copy), with the clear then taken in metal on that layout
(`grade_1ghz/mend.mk`). Revision C is the grade with the patch
`revc/rtl.patch`, taken in metal on the grade's final layout by `revc/`.
The compact derivative is revision C's RTL at 850 MHz, laid out by
`compact/`; the low-power derivative is the compact derivative's RTL with
`lp/rtl.patch`, laid out by `lp/`; the deep-queue derivative is the
low-power derivative's RTL with `deep/rtl.patch`, laid out by `deep/`. The
ECO and the frozen design are signed off against the 850 MHz limits, the
grade and revision C against the grade's, and each derivative against its
own. The frozen design's and the ECO's figures below come from run
`signoff-65fe76c`; the compact, low-power and deep-queue derivatives' from
run `signoff-501737a`, a clean clone of commit `501737a`; the grade's and
revision C's from run `signoff-59b2f4c`, the same clone brought to commit
`59b2f4c`, unless another run is named. Those five designs' final DEFs are
built unchanged by commit `65fe76c`.

| Target | Limit | Frozen design | ECO (revision B) | 1 GHz grade | Revision C (metal) | Compact derivative (revision C, 850 MHz) | Low-power derivative (macro clocks gated) | Deep-queue derivative (256-entry queues) |
|---|---|---|---|---|---|---| --- | --- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) | SIGNOFF PASS (30 checks) |
| Clock, `func` (SS, 5% OCV, 35 ps) | 1.176 ns; grade 1.000 ns | setup slack +42.8 ps | +42.8 ps | +7.5 ps | +5.4 ps | +47.8 ps (1.176 ns) | +24.2 ps (1.176 ns) | +69.7 ps (1.176 ns) |
| Hold, SS / TT / FF (8 ps) | 0 ps | +28.0 / +17.7 / +7.0 ps | +28.0 / +17.7 / +6.8 ps | +22.5 / +13.3 / +1.9 ps | +22.5 / +12.3 / +1.8 ps | +26.5 / +15.6 / +7.5 ps | +21.8 / +14.4 / +7.4 ps | +20.4 / +15.4 / +5.6 ps |
| Clock, `shift` | 10 ns | setup slack +6,369 ps | +6,366 ps | +6,453 ps | +6,451 ps | +6,392 ps | +6,365 ps | +6,406 ps |
| Port budgets outside (`ing`, `eng`, `sem`/`flt`, `mmu`) | 530, 470, 590, 765 ps; grade 451, 400, 502, 765 ps | met | met | met | met | met (release 1.0's) | met (release 1.0's) | met (release 1.0's) |
| Port registers from the mean arrival, SS | 5% of the period | 9.9 ps | 9.9 ps | 32.6 ps (MMU pin registers) | 32.6 ps (unchanged) | 14.4 ps | 13.3 ps | 13.6 ps |
| Queue depth | 64 transfers an instance; 256 in the deep-queue derivative | 64 | 64 | 64 | 64 | 64 | 64 | 256 (`fakeram7_256x256`) |
| Cells | about 52,000 (104,000 ceiling) | 52,260 synthesized, 61,327 placed | 52,710 synthesized, 61,343 placed | 53,448 synthesized from the patched sources (52,853 in the layout's own synthesis); 60,744 placed and 318 spare cells | 53,396 synthesized; the grade's 60,744 placed and 318 spare cells, none added, removed, moved or resized | 52,433 synthesized, 60,837 placed and 730 spare cells (20 flip-flops) | 52,505 synthesized, 61,925 placed and 730 spare cells (20 flip-flops); 16 macro clock gates | 52,889 synthesized, 62,405 placed and 730 spare cells (20 flip-flops); 16 macro clock gates |
| SLVT share, final netlist | at most 35% of cells | 4.6% (`make figures`) | 4.6% | 7.7% (`make grade-figures`) | 7.7% (`make revc-figures`) | 6.1% (`make compact-figures`) | 3.9% (`make lp-figures`) | 6.0% (`make deep-figures`) |
| Outline | 1.5:1, 52% at start, frozen | die 272.214 x 183.060 um (49,831.5 um2), 55.9% after routing | unchanged, 55.9% | unchanged, 55.7% | unchanged, 55.7% | 1.5:1, 60% at start (review row K-8): die 254.232 x 171.180 um (43,519.4 um2, goal at most 43,850), core 250.128 x 166.860 um; 12.67% below release 1.0's die; 59.93% at start, 63.34% placed, 63.96% after routing | the compact's die and core (43,519.4 um2); 63.44% placed, 64.30% after routing | 1.5:1, 52% at start: die 321.624 x 216.000 um (69,470.8 um2, goal at most 71,000), core 317.520 x 211.680 um; 39.4% above release 1.0's die and 59.6% above the compact's, for queue macros of 1.8 times the area; 54.41% placed, 54.76% after routing |
| Instances changed by the ECO | under 2% (1,226) |  | 35 (0.06%): 24 added, 8 removed, 3 resized, none moved; 167 nets routed again | 0 placed or sized; 1 of 318 spares wired in by the readies' clear, 8 nets routed again | 0 placed or sized; 18 of 251 free spares and 5 freed gates wired in, 60 nets routed again (sign-off: 67 nets rerouted) |  |  |  |
| Pins, pin order, outline | unchanged by the ECO and the grade | | unchanged (sign-off `frozen`) | unchanged against its released layout, cells and fill too (sign-off `frozen`, `base_layers`), whose pins equal the ECO's | unchanged against the grade's layout, cells and fill too (sign-off `frozen`, `base_layers`) | release 1.0's edges and order (sign-off `frozen`, `pin_order`), spread over the shorter edges | the compact's pin shapes and outline (sign-off `frozen`, `pins`, `outline`) | release 1.0's edges and order (sign-off `frozen`, `pin_order`), spread over the derivative's edges |
| Scan chains | at most 300 flops | 64 chains of 204 to 205, all flushed | the same chains, all flushed | 64 chains of 204 to 205, regrouped by clock leaf, all flushed | the grade's chains, all flushed | 64 chains of 204 to 205, regrouped by clock leaf, all flushed | 64 chains of 204 to 205, regrouped by clock leaf, all flushed | 64 chains of 205 to 206, regrouped by clock leaf, all flushed |
| Hold buffers (chains ending at scan inputs) | counted | 2,087 (1,460) | 2,091 (1,464) | 820 (181), `make grade-hold-buffers` | the grade's 820 | 949 | 839 | 932 |
| Routing layers | signals on M1 to M7 | M2 to M7; M8 and M9 power only | the same | the same | the change on M2 to M7 (`make revc-report`) | M2 to M7; M8 and M9 power only | M2 to M7; M8 and M9 power only | M2 to M7; M8 and M9 power only |
| Static IR drop | 3% per rail | 2.22% (estimate) | 2.22% (estimate) | 2.36% (estimate, macros at 1 GHz power) | 2.36% (estimate) | 1.83% (estimate) | 2.13% (estimate) | 1.22% (estimate, 91 mW of fixed macro estimates) |
| Power, workload window |  | 93.4 mW (estimate) | 93.5 mW (estimate) | 110.0 mW (estimate) | 110.0 mW (estimate) | 93.7 mW (estimate) | 66.9 mW (estimate; goal at most 70.5 mW), 28.6% below the compact's | 115.2 mW (estimate; 91.0 mW of it the fixed macro estimates, against the low-power derivative's 43.0) |
| Sustained issue | at most 3.0 cycles a chunk | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 |
| Share error | at most 5% | 0.687% (drawn workload, 40 rounds) | 0.687% | 0.687% | 0.687% | 0.687% | 0.687% | 0.687%; 0.117% with every queue backlogged from 256 (`+test=deep_backlog`) |
| Queue head to chunk | at most 9 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 |
| Last completion to semaphore | at most 8 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| TLB lookup, setup at SS | 60 ps reserve for the check; none in the grade | 271.3 ps (`make eco-report` on the frozen layout, flow's extraction) | 222.3 ps (`make eco-report`, flow's extraction) | 207.1 ps (estimate) | +18.2 ps at the TLB result registers with the read check (`make revc-classes`, flow's extraction, estimate) | +365.3 ps at `lookup_ppn_q`, +412.5 ps at `lookup_write_ok_q` (`make lp-tlb-path` on the compact's layout, flow's extraction, estimate) | +288.8 ps at `lookup_ppn_q`, +295.7 ps at `lookup_write_ok_q` (`make lp-tlb-path`, flow's extraction, estimate) | +296.5 ps at `lookup_hit_q`, +310.2 ps at `lookup_write_ok_q` (`make deep-tlb-path`, flow's extraction, estimate) |
| Coverage, lines / branches | 90% | 99.7% / 99.7% | 99.7% / 99.7% | 99.7% / 99.7% | 99.7% / 99.7% | 99.7% / 99.7% | 99.7% / 99.7% | 99.7% / 99.7% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 28 / 20 | 28 / 20 | 28 / 20 | 28 / 20 | 30 / 20 | 30 / 20 |

The sustained workload (`+test=workload +seed=1`) draws transfer lengths,
page-crossing offsets, every chunk size, weights from 1 to 15 and completion
latencies from 64 to 100 cycles, with all eight instances backlogged on all
eight engines (run `bench-5e9159c`); the grade runs the same bench. Power in
its window is the sign-off's, of which about 81.4 mW at 850 MHz and 95.5 mW
at 1 GHz is the macros' estimated power. The grade's cell count is below
release 1.0's because regrouping the scan chains by clock leaf removed most
of the hold buffers on scan links. Run records are in `runs/`, with the
table of runs in `runs/runs.csv` and the recorded sign-off figures of the
seven configurations in `runs/signoff.csv`.

## Power of the low-power derivative

From the low-power derivative's run against the compact derivative's, both
in run `signoff-501737a`, on the drawn workload's window at the typical
corner, with the requirements' fixed macro estimates (43.0 mW) in both
(`python3 lp/power_report.py`, record `runs/signoff-501737a.rst`):

| Class, mW | Compact derivative | Low-power derivative | Difference |
|---|---|---|---|
| Total (`power_mw`) | 93.68 | 66.87 | -26.80 (-28.6%; goal at most 70.5) |
| Internal | 42.89 | 15.98 | -26.91 |
| Switching | 5.93 | 6.05 | +0.12 |
| Leakage | 1.86 | 1.85 | -0.01 |
| Clock tree | 2.62 | 3.12 | +0.49 |
| Sequential | 4.66 | 4.68 | +0.02 |
| Combinational | 4.95 | 5.02 | +0.07 |
| Macros (with the fixed estimates) | 81.45 | 54.06 | -27.39 |

The saving is the macros' clock pins: the eight queue macros fall from
19.33 to 1.07 mW of their own views, the two count and two semaphore
macros from 14.25 to 5.13 mW, and the two TLB macros, read in every cycle
of the window, stay at 4.86 mW. It rests on the macros' abstract views,
which charge 1.345 pJ at every clock edge whatever the enables: a compiled
memory's power with its clock running and its enable low would differ, and
so would the saving. No register gating was added beyond the compact's
(KLADNO-CES floorplan, Low-power derivative, Register gating).

## Power of the deep-queue derivative

From the deep-queue derivative's run against the low-power derivative's,
both in run `signoff-501737a`, on the drawn workload's window at the
typical corner, with the requirements' fixed macro estimates in both: 91.0
mW here (9 mW for each of the eight `fakeram7_256x256` queue macros), 43.0
mW there (`python3 lp/power_report.py`, record `runs/signoff-501737a.rst`):

| Class, mW | Low-power derivative | Deep-queue derivative | Difference |
|---|---|---|---|
| Total (`power_mw`) | 66.87 | 115.20 | +48.33 |
| Total without the fixed macro estimates | 23.87 | 24.20 | +0.33 |
| Internal | 15.98 | 15.89 | -0.09 |
| Switching | 6.05 | 6.45 | +0.40 |
| Leakage | 1.85 | 1.86 | +0.01 |
| Clock tree | 3.12 | 2.94 | -0.17 |
| Sequential | 4.68 | 4.71 | +0.04 |
| Combinational | 5.02 | 5.44 | +0.42 |
| Macros (with the fixed estimates) | 54.06 | 102.10 | +48.04 |

The difference is the fixed estimate of the larger queue macros (+48.0
mW); the macros' own views are within 0.04 mW (the queues are clocked only
when read or written, as in the low-power derivative), the tree's 457 fewer
buffers take 0.17 mW off the clock class, and the longer wires of the
larger die add about 0.8 mW of switching and combinational power.

## Status

This version holds every design with both ingress readies low from the
first cycle of reset. The frozen design takes the readies' clear in its RTL
and is laid out anew by its flow, with the clock tree's skew bound at 35
ps (runs `frozen-t1` and `frozen-t2`); the ECO is revision B alone on that
layout. Both were signed off with `--record` in run `signoff-65fe76c` (the
working tree at commit `65fe76c`, and for the ECO at `fb859c7`, whose
placement check takes the timing repair's remapped gates among the cells
that the ECO may change): SIGNOFF PASS on each with no pending row, and
the own checks on both (scan flush 64 of 64, four-state 28 of 28). This
version builds the other five designs' final DEFs byte for byte as run
`signoff-501737a` built them, so their sign-off in runs `signoff-501737a`
and `signoff-59b2f4c` stands. `make views` and `make views-check` on the
frozen design and the ECO of run `signoff-65fe76c`: each one's six SDC
files load and agree with its sign-off within 1.8 ps, and `make
views-check-bad` fails its three bad inputs.

Release 1.6 is commit `3bb43e2`: the frozen design with the readies' clear,
laid out anew, and the ECO on it, beside the five released designs that
already held the clear. On a clean clone of it, the committed `make
signoff SIGNOFF_ARGS=--release`, unbroken at its default lanes, rebuilt
all seven designs to GDS, gave SIGNOFF PASS at the release bars on each
with the record check comparing it with `runs/signoff.csv`, with no
pending row, and passed the project's own checks on each (scan flush 64
of 64, four-state 28 of 28), in 3 h 6 min; the frozen design's and the
ECO's final DEFs equal run `signoff-65fe76c`'s and the other six equal
run `signoff-501737a`'s byte for byte (run `release-3bb43e2`, which gives
the DEFs' SHA-256, the times and the peak memory: at most 27.9 GB a run,
the deep-queue derivative's, which runs alone; 35.9 GB for the machine).
A CI dry run on a clean clone of `290dce0` passed 29 steps in 20 min
48 s. Later commits add only documents, the release record, the runs
table and this status.

Release 1.5 is commit `7532386`: the deep-queue derivative beside the six
released designs. On a clean clone of it, the committed `make signoff
SIGNOFF_ARGS=--release`, unbroken at its default lanes, rebuilt all seven
designs to GDS, gave SIGNOFF PASS at the release bars on each with the
record check comparing it with `runs/signoff.csv`, and passed the
project's own checks on each (scan flush 64 of 64, four-state 28 of 28),
in 2 h 48 min; the six released designs' final DEFs equal release 1.4's
byte for byte (run `release-7532386`, which gives the seven DEFs' SHA-256,
the times and the peak memory: at most 27.4 GB a run, the deep-queue
derivative's, which runs alone; 34.5 GB for the machine). A CI dry run on
a clean clone of `fd6df15` passed 29 steps in 19 min 15 s. Later commits
add only the views' figures in the integration notes, the release record,
the runs table and this status.

Release 1.4 is commit `432339e`: the low-power derivative beside the five
released designs. On a clean clone of it, the committed `make signoff
SIGNOFF_ARGS=--release`, unbroken at its default lanes, rebuilt all six
designs to GDS, gave SIGNOFF PASS at the release bars on each with the
record check comparing it with `runs/signoff.csv`, and passed the project's
own checks on each (scan flush 64 of 64, four-state 28 of 28), in 1 h 59
min; the five released designs' final DEFs equal release 1.3's byte for
byte (run `release-432339e`, which gives the six DEFs' SHA-256, the times
and the peak memory: at most 20.2 GB a run, 34.9 GB for the machine). A
first attempt stopped on a full disk and is recorded there. Release 1.3's
own committed `make signoff` was rebuilt unbroken from a clean clone of
`4d1c448` in run `release-check-4d1c448`. Later commits add only the
release record, the runs table and this status. Release 1.3 is commit
`0993934` (run `release-0993934`), release 1.2 `974a7d9`, release 1.1
`9ebdcea` and release 1.0 `ad4dc20`. Main builds the grade's released
layout as released (the final DEF of release 1.1), under its metal change;
every other released database is built by its release commit, since
main's designs take the readies' clear. The ECO that took the readies'
clear with revision B onto release 1.0's frozen database (run
`signoff-501737a`) runs at commit `bbb75c2`, where it is
`eco/reset_ready.patch`; main keeps that patch as
`grade_1ghz/reset_ready.patch`, the grade's metal change.

Closed:

- The frozen design is signed off against the current bench with no
  pending row (run `signoff-65fe76c`), with the outline as a goal of the
  limits; the project's own checks (scan flush, four-state reset check,
  floorplan check, kept-register check, views check) pass on it.
- Both ingress readies are 0 from the first cycle in which the logic is in
  reset in every design: they also clear while the first reset register
  holds `rst_n` low, and rise in the same cycle as before. The locked
  bench checks that cycle; on the frozen RTL as released `+test=reset`
  failed at cycle 430 (run `bench-reset-ready`) and passes on every design
  now. The frozen design takes the clear in its RTL and is laid out anew
  (runs `frozen-t1` and `frozen-t2`), and the ECO takes revision B alone on
  that layout (run `signoff-65fe76c`). The grade takes the clear in metal
  on its released layout (one spare AND2, eight nets routed again; commit
  `59b2f4c`, after the grade laid out anew missed its MMU pin window by 7.8
  and 2.6 ps in run `grade-t14`), revision C in metal on that layout, and
  the compact, low-power and deep-queue derivatives in their sources, laid
  out anew; those five are signed off in runs `signoff-501737a` and
  `signoff-59b2f4c`.
- Revision B is specified, reviewed before its patch (the Revision B rows of
  the design review), and taken as a scripted ECO on the signed-off
  database (`eco/`): 35 instances changed (run `signoff-65fe76c`), pins,
  pin order, outline and macro placement kept, signed off against the same limits with its own
  `[frozen]` table and goal.
- The 1 GHz grade is specified (KLADNO-CES specification, The 1 GHz grade),
  reviewed before its RTL changes (rows G-1 to G-6 of the design review),
  and signed off against its own limits: SIGNOFF PASS in run
  `signoff-grade-7422def` and at the release bars in run `release-9ebdcea`,
  with the die, pin shapes and pin order of
  revision B's final layout held by sign-off's `[frozen]` table. Its RTL
  changes are the MMU request port's ready, which drives only the request's
  valid and pin registers, and the `lookup_takes_one_cycle` assertion, which
  now holds from an all-ones start. Its layout adds a setup repair at
  placement, spare-cell islands, scan chains regrouped by clock leaf, a clock
  branch for the MMU input pin registers and scripted delay cells for the
  last hold ends. The scan flush and the four-state check pass on it, and
  CI runs its function checks, its flow through placement with the early
  check and the proof of its placed netlist beside release 1.0's.
- Revision C is specified (KLADNO-CES specification, Translation and
  Revisions; KLADNO-CES interface, fault codes and ordering), reviewed
  before its sign-off (rows C-1 to C-7 of the design review), and taken
  into the grade's signed-off layout in metal alone by the scripted stage
  `revc/`: the comparison of revision B's ECO finds the changed cones,
  each group of new gates is mapped with gatesyn onto the cells within
  reach (spares and the gates that the change frees) against the grade's
  timing, and only the changed nets are routed while every other net is
  held. SIGNOFF PASS in run `signoff-revc-7ebeb11` with `base_layers`,
  pins, pin order and outline kept and no cell added, removed, moved or
  resized; its bench adds `+test=read_permission` and read-denied pages in
  the drawn workload, both planted faults of the read check are caught,
  and the scan flush and four-state check pass on it. Its per-corner
  timing (`make revc-timing`) equals sign-off's on the MMU pin registers.
- The compact derivative is specified (KLADNO-CES specification, The
  compact derivative), its plan reviewed before its first placement (rows
  K-1 to K-8 of the design review: queue rows aligned, spare islands at
  each TLB macro's readers, at the fault queue and apart for retirement and
  the completion queues), and laid out by `compact/` from revision C's RTL
  at 850 MHz: an outline derived at 60% (die 43,519.4 um2, goal at most
  43,850 um2), the TLB macros as a step, release 1.0's pin edges and order,
  a spare set with muxes, NANDs, NORs, a BUFx8 and two tied flip-flops in
  each of ten islands, and release 1.0's grid with the macro grid's halo
  inside the rows' halo, which took the static drop from up to 4.51% to
  2.32% (runs `compact-t1` to `compact-t4`). SIGNOFF PASS in run
  `signoff-compact-7469017` with pin order kept against the frozen design;
  both planted faults of the read check are caught, and the scan flush and
  four-state check pass on it.
- The low-power derivative is specified (KLADNO-CES specification, The
  low-power derivative: each macro clock gate, its enable, test enable and
  value at reset), its plan reviewed before its first placement (rows P-1
  to P-7 of the design review: gates strong enough for a 25 fF macro clock
  pin, the macros' lead kept on their pins, assertions in the units as well
  as the wrappers, the four-state check on the 16 enables), and laid out by
  `lp/` with the compact derivative's stages: 66.8 mW on the drawn
  workload, 29.0% below the compact's 94.0 mW, with the compact's die, core
  and pin shapes held by sign-off's `frozen` table. SIGNOFF PASS in run
  `signoff-lp-4899bf4`; the bench figures are the compact's; both planted
  faults of the read check and two power-only faults (a queue's gate held
  open, a queue's enable held high) are caught; the scan flush and the
  four-state check pass on it.
- The four-state check requires the 16 macro enables known from its third
  cycle and names every failed assertion, on all six designs (28 results
  each); `make xcheck-enable-bad` and `make lp-gates-bad` show its and the
  gate checks' bad cases failing.
- Revision C's routing stage fails on a held net with a wire taken away
  and on a planted short (`make revc-route-bad`, run `revc-route-bad`), and
  the four-state check's MMU model holds a read-denied page, which revision
  C and the compact derivative report with code 4.
- The deep-queue derivative is specified (KLADNO-CES specification, The
  deep-queue derivative: the depth, every widened pointer, count and
  compare, ready at 256, the macro and its model; KLADNO-CES interface,
  the depth of each design), its plan reviewed before its first placement
  (rows Q-1 to Q-7 of the design review: the queue macro's derate in the
  constraints, reports on the derivative's macros, CI's sources made once,
  its own early folder, its sign-off in `make signoff`, two figures of the
  plan, the depth in the interface), and laid out by `deep/` in an
  outline derived at 52% (die 69,470.8 um2, goal at most 71,000) with
  release 1.0's pin edges and order. SIGNOFF PASS in run
  `signoff-deep-2a43043`; the bench figures are the low-power
  derivative's, the full-queue test fills each queue to 256 through the
  pointers' wrap, `+test=deep_backlog` drains eight backlogged queues at
  the drawn weights (0.117% share error), and six planted faults are
  caught (the two of the depth among them). The clock tree of the
  compact, low-power and deep-queue derivatives is reported by level and
  by what each buffer drives (`make tree-report`): the low-power
  derivative's 521 more buffers stand behind the register gates, from the
  tree builder's instability at a 25 ps skew bound; the deep-queue
  derivative's tree takes 35 ps (835 clock buffers).
- `make signoff` runs the six released designs' sign-off runs in two lanes
  side by side, then the deep-queue derivative's alone, and records each
  run's time and peak memory.
- The hand-off views of the ECO, of the grade, of revision C, of the compact derivative, of the low-power derivative and of the deep-queue derivative (`make views`): GDS,
  abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, and a plain SDC of
  each mode and corner that loads in a plain timing session
  (`make views-check`).

Open, and not signed off beyond what sign-off reads:

- Revision C's metal change leaves less margin than on the grade's first
  layout: setup +5.4 ps at SS on the MMU pin registers, and in the flow's
  timing +9.9 ps at the fault queue, hold +1.8 ps at FF (KLADNO-CES
  floorplan, Revision C in metal, Result), and the TLB island has no AND2,
  AND3, AO21, AO32, NOR2, OR2x4 or OR5 left for a later change.

- The deep-queue derivative's constraints are the released 850 MHz files
  with one line changed, generated by `make deep-source`: the released
  files name `fakeram7_64x256` in their list of single-view macros and
  could not serve it unchanged (review row Q-1).
- Its bench joins `+test=pages` and `+test=translation` in one run to stay
  within sign-off's twelve runs: the second test starts from a reset after
  the first, with the bench's state restored, not from power-up, and the
  cycle-for-cycle match with the test run alone was compared in RTL
  simulation only. Faults, clears and random back-pressure are never run
  with more than 64 descriptors queued (the random runs stay at 48 or
  fewer).
- With one place left in a queue, `ing_ready` is high only every other
  cycle, so a host that offers only after seeing ready high may wait for
  a retirement before the 256th descriptor moves (KLADNO-CES interface,
  Ingress); the 64-entry designs behave the same at 63.
- The deep-queue derivative's queue read slacks (+256.2 ps at worst) and
  TLB lookup slack are the flow's extraction at SS, and its power and drop
  rest on the requirements' fixed estimate of 9 mW a `fakeram7_256x256`.
- The tree builder's two shapes at a 25 ps skew bound were seen on the
  released placements by trials of the tree step alone, and on the frozen
  design's new placement (1,330 clock buffers at 25 ps against 718 at 35,
  runs `frozen-t1` and `frozen-t2`), which therefore takes 35 ps; the grade
  and the compact and low-power derivatives keep 25 ps, since a 35 ps
  bound made the grade's tree larger (951 against 734 buffers).

- The low-power derivative's saving rests on the macros' abstract views,
  which charge every clock edge whatever the enables; a compiled memory's
  idle-clock power would differ, and so would the saving. The RTL takes
  every macro read's data in the cycle after the read, so no port
  behaviour that the interface gives rests on read data holding through
  writes or at a stopped clock. The bench's idle semaphore port case
  still checks that an idle port shows the last write, which holds with
  the macro models and would not with a memory whose read data change on
  a write.
- A macro enable held high in the logic ahead of the signals that the
  units' assertions name changes only power, and only the power figure
  shows it (KLADNO-CES specification, The low-power derivative, Checks).
- No register gating was added to the low-power derivative: the fifteen
  largest ungated groups with an enable would save about 1.6 mW by an
  estimate from one workload window, with no timing analysis of their
  enables (KLADNO-CES floorplan, Low-power derivative, Register gating).
- The low-power derivative's hold slack at FF is +3.7 ps, about 3 ps below
  the compact's; its TLB lookup slack in the table is the flow's
  extraction, not sign-off's.

- The compact derivative's detailed routing was started with the global
  router reporting 193 tracks over capacity (0.2% of the die above 100%,
  tightest 110% at a queue pair's pin edge), as release 1.0's flow did with
  156; detailed routing cleared them, but the pin edges of the queue pairs
  stay the block's tightest routing. Its band under the queue rows stands at
  53% after routing, against the grade's 39%.
- The compact derivative's TLB lookup slack in the table is the flow's
  extraction at SS (one session), not sign-off's; like every path through a
  macro it rests on the typical-only view.
- The four-state check decides whether a design has the read check by the
  name `FAULT_SRC_READ` in its RTL, and its MMU model has one read-denied
  page (a TLB hit after a refill); a read-denied destination, a denial in
  the cycle of another instance's MMU fault and one during a drain are left
  to the bench.

- The macros' timing views are typical only and their power is the
  requirements' estimate (scaled to 1 GHz for the grade), so paths through
  the macros, the power and the IR drop are estimates.
- The grade's MMU input pins hold their window with a few ps on each side:
  setup +7.5 ps at SS and hold +1.9 ps at FF on the response pin registers
  with the readies' clear in metal (run `signoff-59b2f4c`; +9.0 and +1.3 ps
  on the released layout, runs `grade-t3` to `grade-t13`), +5.4 and +1.8
  ps in revision C. Any
  later change of the layout near them must be signed off again.
- Revision C's patch depends on the netlist it is compared with: against a
  synthesis that keeps the queue's unread code bits the same rules missed
  setup by 70 to 322 ps (run `revc-t3`), so the comparison takes a synthesis
  of the same RTL in which unread registers may go. The spare set has no
  island near the fault queue and port or at the TLB's tag compare; the
  change took the TLB macro enables from +60.1 to +27.3 ps, and the TLB
  island has few kinds left (KLADNO-CES floorplan, Revision C in metal,
  which says what a next layout's spare set must hold; the compact
  derivative's set holds it, the grade's stays as released).
- A chunk whose source is read-denied and whose destination is
  write-denied can report code 3 instead of 4 where the destination's
  denial is found first (review row C-2); the interface states the
  outcome.
- Two mutants survive in every design that no port can show (a
  register-file write clock inverted and a TLB macro enable stuck at one;
  run `mutants-3569526` gives the reasons). They are within the bars, so
  no pending row names them.
- The ECO's final netlist was not proved against the changed RTL by the
  equivalence tool of `tools/` (no answer after 38 minutes); sign-off's
  `equiv` and `rtl` checks pass on it. The grade's placed netlist is proved
  in CI.
- The frozen RTL's `lookup_takes_one_cycle` assertion fails in a
  simulation started from all ones before reset; the grade's RTL holds the
  fixed one.
- Sign-off's DRC reads a sample of the die's windows (107 of 532).

## Using the repository

The project needs the machine's `signoff` command (the sign-off, configured
in `signoff/kladno_ces.toml` and `signoff/kladno_ces_eco.toml`, both with
the specification's limits in `signoff/kladno_ces.limits.toml`, and in
`signoff/kladno_ces_1ghz.toml` and `signoff/kladno_ces_1ghz_eco.toml`
(revision C) with the grade's limits in
`signoff/kladno_ces_1ghz.limits.toml`, and in
`signoff/kladno_ces_compact.toml` with the compact derivative's limits in
`signoff/kladno_ces_compact.limits.toml`, in `signoff/kladno_ces_lp.toml`
with the low-power derivative's limits in `signoff/kladno_ces_lp.limits.toml`,
and in `signoff/kladno_ces_deep.toml` with the deep-queue derivative's
limits in `signoff/kladno_ces_deep.limits.toml`),
OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, `openroad`,
OpenSTA (`sta`), Verilator, and the four tools that `tools/README.rst`
lists with their versions and steps.

| Command | Result |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants; synthesis and the flow through placement; the floorplan, kept-register, scan-flush and four-state checks, each with its bad case; the early constraint check; the proof of the placed netlist against the RTL. The grade's function checks, flow through placement, floorplan check, early check and proof, revision C's function checks, the compact derivative's flow through placement with its floorplan check, that check's bad case and the early check, the low-power derivative's four-state bad cases of the macro enables, flow through placement, floorplan check, gate checks' bad cases and early check, and the deep-queue derivative's function checks with its bench and its flow through placement with its floorplan check, that check's bad case and the early check, run beside release 1.0's |
| `make synth` | Netlist, cell count and timing by class in `build/synth` |
| `make place`, `make eco` | The frozen design's layout flow to placement, and to the routed and repaired block |
| `make eco-layout` | Revision B as an ECO on the frozen design's routed database, in `build/eco` (`make eco-report` for its figures) |
| `make grade-synth`, `make grade-place`, `make grade-layout` | The 1 GHz grade's synthesis, layout flow to placement, and to the routed block with its ECO stages and the readies' clear in metal, in `build/grade_1ghz` (`make grade-mend-layout` and `make grade-mend-report` for the metal change alone and its figures) |
| `make revc-layout` | Revision C in metal on the grade's routed database, in `build/revc` (`make revc-report`, `make revc-timing`, `make revc-classes`, `make revc-correlation` for its figures and timing) |
| `make compact-layout` | The compact derivative's synthesis and layout flow to the routed block with its ECO stages, in `build/compact` (`make compact-place-check`, `make compact-band`, `make compact-classes`, `make compact-figures` for its checks and figures) |
| `make lp-layout` | The low-power derivative's synthesis and layout flow to the routed block, in `build/lp` (`make lp-place-check`, `make lp-gate-report`, `make lp-clock-report`, `make lp-tlb-path`, `make lp-figures` for its checks and figures) |
| `make deep-layout` | The deep-queue derivative's synthesis and layout flow to the routed block, in `build/deep` (`make deep-place-check`, `make deep-band`, `make deep-congestion`, `make deep-queue-read`, `make deep-tlb-path`, `make deep-gate-report`, `make deep-clock-report`, `make deep-figures` for its checks and figures; `make tree-report` for the clock tree of the compact, low-power and deep-queue derivatives) |
| `make signoff` | The seven designs' layouts, then the six released designs' whole sign-off runs in two lanes side by side (`scripts/signoff_lanes.sh`: the compact and low-power derivatives and the frozen design in one at 7 threads, the ECO, the grade and revision C in the other at 5), then the deep-queue derivative's alone at 14 threads, then the own checks on each; `SIGNOFF_ARGS=--release` for the release bars |
| `make views`, `make views-check` | The hand-off views of the ECO in `build/views`, of the grade in `build/views/grade_1ghz`, of revision C in `build/views/revc`, of the compact derivative in `build/views/compact`, of the low-power derivative in `build/views/lp` and of the deep-queue derivative in `build/views/deep`, and their check in a plain timing session (`make views-frozen` for the frozen design's) |
| `make grade-classes`, `make grade-hold-buffers`, `make grade-figures` | The grade's setup endpoints by class of path on a saved stage, its hold buffers by where their chains end, and its final-netlist figures with the spare cells apart |
| `make figures`, `make clock-report`, `make slack-correlation` | Final-netlist figures, clock and slack of each corner, and the flow's slack against sign-off's |
| `make model` | The protocol models, outside CI |

## Documents

- `doc/specification.rst`: the specification, with pipeline, memories,
  clocking, floorplan and its revisions
- `doc/interface.rst`: ports, packet formats, handshakes and ordering
- `doc/design_review.rst`: review findings, closure rows and the reviews of
  revision B, of the 1 GHz grade, of revision C and of the compact,
  low-power and deep-queue derivatives' plans, with the test or run for
  each
- `doc/floorplan.rst`: floorplan, pins, power grid, scan, clock tree and
  routing, derived
- `doc/integration.rst`: constraints, hand-off views, port budgets and what
  a parent must supply
- `tb/README.rst`, `tests/README.rst`, `model/README.rst`: the testbench,
  the project's own checks and the protocol models
