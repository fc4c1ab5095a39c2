KLADNO-CES floorplan
====================

This note shows how the outline, the macro places, the pins, the power grid
and the scan chains of ``kladno_ces`` follow from its data flow, and how each
size and margin is derived; its last sections give the clock tree, the
timing repair, the routing and the hand-off views, with what was measured. The plan it implements is in the KLADNO-CES
specification (Floorplan, Power, Memories, Clocking); the ports are those of
the KLADNO-CES interface (Ports). Every figure below is computed by the
scripts in ``flow/`` from the netlist, the macros' LEF sizes and the settings
in ``flow/config.mk``, and printed by the floorplan step. The figures quoted
are those of the first full netlist (52,310 cells, 13,065 flip-flops, 112
clock gates); they are recomputed at every run until RTL freeze, when the
outline is written into ``flow/config.mk`` as ``CORE_AREA`` and ``DIE_AREA``.

``make picture`` draws the placed design into ``build/flow/3_place.png``.

.. image:: ../runs/kladno_ces_units.png

The picture (``runs/kladno_ces_units.png``, made by
``make runs/kladno_ces_units.png`` from the routed layout of run
``frozen-t2``) shows the placed standard cells coloured by unit, with
each macro hatched in the colour of its unit. Registers, clock gates and
macros keep their unit in their names. Every other cell takes the unit that
is commonest among the nearest of these in its fan-out, or in its fan-in
where its fan-out reaches none, so that repair and hold buffers count with
the unit they serve. The placement follows the data flow from north to
south. The ingress logic is a thin band along the north pins and down the
channels between the queue pairs, the queue logic fills the middle channel
and a band under the queue macros, and the arbiters and chunkers lie below
it, the chunkers along the whole south edge at the engine ports. The TLB
logic sits against its macros on the west edge by the MMU pins. Completion
falls into three groups by what each serves: the fault queue north-west
beside the TLB, the retirement state beside the semaphore and count macros
on the east, and the engine completion queues south-east next to the
chunkers.

Outline
-------

The core holds the standard cells and the 14 macros at 52% utilisation, as
a 1.5:1 rectangle, wider than tall. ``flow/floorplan.tcl`` derives the
outline from the netlist at every floorplan and prints the derivation; at
RTL freeze the derived outline was written into ``flow/config.mk`` and is kept
from then on. The frozen outline comes from the synthesized netlist of commit
``1bbee64``, the design of the first whole sign-off pass (52,177 cells, of
which 14 are macros).

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_64x256`` (queues)
     - 33.25 x 46.80
     - 8
     - 12,448.8
   * - ``fakeram_256x128`` (TLB)
     - 16.72 x 84.00
     - 2
     - 2,809.0
   * - ``fakeram_256x64`` (semaphores)
     - 16.72 x 42.00
     - 2
     - 1,404.5
   * - ``fakeregfile_128x64`` (counts)
     - 8.36 x 33.60
     - 2
     - 561.8
   * - Standard cells of the netlist of ``1bbee64``
     -
     - 52,163
     - 7,691.3

The core area is (7,691.3 + 17,224.0) / 0.52 = 47,914 um2. A 1.5:1
rectangle of that area is 268.08 x 178.72 um; the width is rounded up to the
site (0.054 um, 4,965 sites) and the height is the width over 1.5 rounded up
to the row (0.27 um, 662 rows), which gives a core of 268.110 x 178.740 um
(47,922 um2) at 51.99%. The two TLB macros stack on the west edge, so the
core must be at least 2 x 84 um plus two halos and four rows (174.1 um)
tall; it is. The die adds a margin of at least 2 um on every side for the
pins' wires and the end cells, rounded to the same grid: 2.052 um on the west
and east, 2.160 um on the south and north, for a die of 272.214 x 183.060 um
(49,831.5 um2).

The frozen design has 52,274 cells with 7,703.2 um2 of standard cells,
which would derive a core of 268.164 x 179.010 um; on the frozen outline it
starts at 52.02%. Scan flip-flops are larger than the plain ones (1.35
against 1.08 um wide), and placement adds port and repair buffers and taps,
so the placed design sits at 55.29%; the clock tree and the hold buffers
bring the final layout to 55.93% (run ``frozen-t2``: the floorplan step's
derivation, and ``scripts/floorplan_figures.py`` on the placed and the final
DEF). The floorplan check allows 52% +- 6 points.

Macros
------

All pins of the four macros are on the left edge of their LEF, on M4, and
the macros block M1 to M4 over their whole outline. R0 keeps the pins on
the west side, MY turns them to the east; no macro is rotated.
``flow/macros.tcl`` finds each macro by master and instance name
(``u_tlb_ram``, ``u_dq_ram``, ``u_sem_ram``, ``u_cnt_ram``), places it and
fixes it; the macro placer then finds nothing left to place.

TLB
  The MMU port leaves the block under 400 ps, so its pin registers, the
  miss queue and the lookup pipe sit by the west edge. Both TLB macros are
  flush with the west edge of the core, mirrored so that their pins face
  that logic: ``u_tlb_ram[0]`` in the north-west corner, ``u_tlb_ram[1]`` in
  the south-west corner. The 10.8 um between them is the channel that the
  MMU pins face.

Queues
  Descriptors enter at the north edge, are written into one of eight queue
  macros, and are read into the cursors, whose pieces go south to the
  chunkers. The eight macros form two rows of two facing pairs in the upper
  middle: in each pair the left macro is MY and the right one R0, so the
  pins of both face a shared channel, which holds the first level of the
  read mux. Queues 0 to 3 form the upper row, 4 to 7 the lower one. The
  block is 4 x 33.25 + 2 x 12 (channels) + 2 x 2.5 (the halos between two
  backs) = 162 um wide and is centred between the TLB column and the
  semaphore column, which leaves 19.6 um of logic on each side.

North strip
  Above the queue macros a strip holds the ingress pin registers (261
  input bits) and the write data register (256 bits): 517 scan flip-flops
  of 0.3645 um2 at the placement density of 0.6 take 314 um2, which over
  the 162 um of the block is 1.94 um, rounded up to 8 rows (2.16 um). With
  the halo the strip is 4.66 um.

Semaphores and counts
  Retirement reads the semaphore record and drives the semaphore port, so
  the semaphore and count macros sit in the upper east, below the north
  strip, as two facing pairs flush with the east edge: ``u_sem_ram[0]`` MY
  and ``u_sem_ram[1]`` R0 with the same 12 um channel between them, and the
  count pair below them, both pairs' right macro on the east edge of the
  core. Completions arrive from the south and count events from the
  queues, so the count pair is the lower one.

Engines
  The 73 um high band south of the queue macros holds the read mux, the
  cursors, the arbiters and the chunkers. Each chunker sits over its own
  slice of the south edge (see Pins), engine 0 at the west.

Keep-outs and channels
----------------------

Each macro has a halo of 2.5 um in which the rows are cut (``MACRO_HALO``,
given to the tap step as ``MACRO_ROWS_HALO_X`` and ``_Y``), so no cell is
placed against a macro edge and the pins keep room to leave on M4 and turn
upwards.

The channel between facing queue macros is sized by the read word that
leaves it. The first mux level turns 2 x 256 read bits into 256, which
leave the channel southwards on the vertical layers M5 (0.048 um pitch) and
M7 (0.064 um pitch), 36.5 tracks a micron together. At 60% use of these
tracks, 256 signals need 11.7 um, so the channel is 12 um
(``MACRO_CHANNEL``), of which 7 um between the halos carry rows. Those rows
hold 690 um2, against some 70 um2 for the 512 first-level mux cells of the
two rows.

The congestion map of a global route after a trial clock tree (0.2% of the die
above the router's capacity, 107 overflowed tracks of 1.1 million, most on
M6) puts the hot spots at the inner pin edges of the queue pairs (queue 1
and 2, near x = 86 and 157 um), where the horizontal wires between the two
channels cross over the macros on M6. Channels of 10 and 16 um and a halo of
3 um moved the overflow between 99 and 139 tracks, within the change from
one placement to the next, so the 12 um channel and the 2.5 um halo are
kept.

Pins
----

``flow/pins.tcl`` places and fixes every pin by query over the port names,
spreading each group evenly over its part of an edge; the flow's pin placer
then finds nothing to move. North and south pins alternate between M5 and
M7, east pins between M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 46

   * - Edge
     - Ports
     - Pins
     - Place
   * - North
     - ``flt_*``, ``ing_*``, ``sem_*``
     - 65, 270, 181
     - Faults from the end of the TLB column to the queue block, ingress
       over the queue block, semaphores from the block's end to the east
       corner
   * - South
     - ``eng_*``
     - 8 x 147
     - Eight equal slices of 31.1 um from the end of the TLB column to the
       east corner, engine 0 at the west. In its slice each engine has
       ``eng_chunk_valid[e]``, ``eng_chunk_data[128e+127:128e]``,
       ``eng_chunk_ready[e]``, ``eng_cpl_valid[e]`` and
       ``eng_cpl_data[16e+15:16e]`` in that order, 0.2 um apart, 2% of the
       slice free at each border
   * - West
     - ``mmu_*``
     - 131
     - On M6, above the TLB macros' M1 to M4 blockage, four tracks
       (0.256 um) apart and centred on the channel between the two TLB
       macros
   * - East
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 131
     - Below the count macros; each chain's input and output side by side,
       clock, reset and scan enable in the middle

Power grid
----------

``flow/pdn.tcl`` builds the grid that the specification (Power) asks for:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Share of the layer
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
     - rails only
   * - M5
     - Straps; over the macros
     - 0.12
     - 5.4; 1.35
     - 4%; 18%
   * - M6
     - Straps
     - 0.288
     - 5.4
     - 11%
   * - M7
     - Straps
     - 0.544
     - 10.8
     - 10%
   * - M8, M9
     - Mesh; the M9 straps are the supply pins
     - 1.6
     - 21.6
     - 15%

M5 and M6 keep the kit's strap sizes; M7 doubles the pitch because it is the
top signal layer; M8 and M9 carry no signal and take the widths known to pass
the kit's rules, with 1 um between VDD and VSS straps as the grid generator
requires for straps of the core's length. The macros' supply pins are
horizontal M4 stripes every 0.768 um. A macro grid lays M5 straps over each
macro at a quarter of the core's pitch (1.35 um) and joins them to the M4
stripes and to the core's M6: with the core's M5 straps alone, the 8.36 um
wide count macros got one or two straps and the largest drop of the block.
The vias between M6 and M7 are given a cut pitch of 0.078 um and those
between M8 and M9 0.114 um, since the generator's default arrays break the
deck's via spacing there. The kit gives M8 and M9 no resistance;
``flow/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 ohm/um, the extraction rules'
values, for every step. Signals route on M2 to M7 only
(``MAX_ROUTING_LAYER``).

A static estimate on the placed design, at TT and 0.7 V with the timer's
default switching activity (84 mW, of which 39 mW in the macros) and every
M9 strap as a feed, gives a worst drop of 11.5 mV (1.6%) on VDD and
10.9 mV on VSS, at the count macros; with the core's M5 straps alone over
the macros it was 17.8 mV (2.5%). The drop under the workload and the real
feed points is measured at sign-off against the 3% budget.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQNx<n>`` by
``SDFHx<n>`` of the same drive, under the same name, with the same nets,
and joins each SE pin to ``scan_en``; the masters differ in their pin count,
so each flop is recreated. Synthesis uses no other flip-flop.

After global placement, ``flow/scan_stitch.tcl`` orders the 13,083 scan
flops (run ``frozen-t2``) along a Hilbert curve over the core and cuts the
order into 64 pieces of 204 or 205 flops, below the limit of 300. Each
piece ends at its flop nearer the east edge, because the path from the last
flop to ``scan_out`` is timed in functional mode, and the pieces go to the
chains in the order of their ends from south to north, the order of the
``scan_out`` pins. In each chain the SI of a flop takes the QN of the one
before it, so the chain inverts at every flop. The RTL ties ``scan_out``
low: the tie cell behind each ``scan_out`` (and its port buffer) is found by
walking back from the port, its load moves onto the chain's last QN net, and
the tie is removed. The placement's repair step then buffers ``scan_en``:
765 buffers and inverters in 12 levels, no net driving more than 51 pins;
after the repair of the scan enable tree that follows the clock tree
(Timing repair), the final layout has 766 in 13 levels, at most 65 pins a
net (run ``frozen-t2``, ``scripts/scan_chains.py`` on the placed and the
final DEF).

Clock
-----

The RTL instantiates the clock gates (``ces_clock_gate``, ICGx1 with SE on
``scan_en``): ten on each engine's state (its arbiter's deficits, the
chunker's entries, piece, port and page registers, its completion queue and
its TLB miss entry) and four on each instance's (two configuration
registers, the queue cursor, the completion state). The flow keeps them all.

The SRAM clock pins belong on the register tree, not on a macro tree of
their own, and each macro is clocked ahead of the flip-flops that drive it;
the section Clock tree below gives how and what was measured.

Timing at placement
-------------------

``scripts/slack_classes.tcl`` reports the worst setup slack at SS with the
functional SDC, by class of path, after global placement (before any
repair) and after detailed placement, with the five worst paths of each
class and the distance between their ends
(``build/flow/reports/asap7/kladno_ces/base/slack_*.txt``). The aim at
placement is no worse than -59 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Class
     - Global placement (ps)
     - Detailed placement (ps)
   * - Input ports
     - 100.6
     - 99.8
   * - Output ports
     - 41.7
     - 151.6
   * - Macro outputs
     - 165.0
     - 162.0
   * - Macro inputs
     - 58.4
     - 62.4
   * - Register to register
     - -137.0
     - 12.9

The table gives run ``frozen-t2``. After global placement the worst
register paths start at instance 3's chunk size register
(``u_ingress.gen_config[3].chunk_code[1]``), whose output, not yet buffered,
drives 31.7 fF at 502 ps of slew, and end at the deficit registers of the
arbiters of engines 2, 3 and 7, 31 to 60 um away; the repair of the
placement step then buffers such nets. The worst output path then runs
from a chunker's port register to ``eng_chunk_data[49]`` (54 um), whose
register output, not yet buffered, drives 44.1 fF at 695 ps of slew; the
next run from chain ends to ``scan_out`` pins 260 to 294 um away. After
detailed placement the worst register path runs from instance 1's stop bit
to the TLB lookup address (``u_tlb.lookup_va_q[4]``, 82 um, 12.9 ps); the
next are a queue's byte count to the count event (16 um, 28.4 ps) and the
chunkers' address adders (53 to 102 um, 32.7 ps). The paths that the
floorplan drives are the MMU ready input, which loads the request
registers 77 to 84 um from its pin (99.8 ps), the MMU request outputs
(151.6 ps, the worst output class), and the instance stop bits, which also
reach the TLB macros' addresses at the west edge (178 um, 62.4 ps). Every
class is within the aim at both points but register to register after
global placement, before any repair.

Checks and figures
------------------

``make place-check`` runs ``scripts/place_check.py`` on the placed DEF with
the settings of ``flow/config.mk``. It fails on utilisation off its target
beyond the tolerance, an outline that is not 1.5:1 and wider than tall, a
rotated macro or one outside its region or edge rule, a row or cell inside
a macro's halo, a pin on the wrong edge or out of engine order, scan chains
that are not 64 or are longer than 300 or leave a scan flop or SE pin out,
and a routing layer setting above M7. ``make place-check-bad`` runs it on
``tests/cases/place_check_bad``, a small DEF with one fault of each kind,
and succeeds only when the check rejects it.

The figures come from scripts that read the DEF:
``scripts/floorplan_figures.py`` (outline, utilisation, threshold-voltage
mix), ``scripts/clock_gates.py`` (gates and gated registers for each engine
and instance) and ``scripts/scan_chains.py`` (chains, lengths and the
``scan_en`` tree).

Clock tree
----------

``make cts`` builds one tree from ``clk`` over the 13,083 flip-flops, the
112 clock gates and the 16 macro clock pins (``flow/config.mk``,
``CTS_ARGS``). It uses one cell, BUFx12 in LVT, at the root and at every
level, so that a level has one delay wherever it stands, and bounds the
skew, so that the registers on port paths stay close to the mean arrival
that the port budgets count from. The bound is 35 ps: on the frozen
design's placement a bound of 25 ps made the tree builder take 1,330 clock
buffers and the repair after it 3,054 hold buffers (run ``frozen-t1``),
against 718 and 1,834 at 35 ps (run ``frozen-t2``), whose registers on port
paths lie within 8 ps of the mean. The 1 GHz grade keeps 25 ps. The tree
balances the gated branches against the free ones; no clock gate is copied.

Each macro is clocked ahead of the flip-flops that drive it, as the
specification (Timing plan) asks. ``flow/pre_cts.tcl`` sets a latency of
-50 ps (``MACRO_CLOCK_LEAD``) on the macros' clock pins before the tree is
built; the tree builder builds that lead as skew in the tree and then
removes the latency from the pins, so the SDC and the sign-off see a plain
propagated clock. The lead is set at SS and shrinks with the cell delays at
the other corners. Three other ways were measured and dropped (run records
``layout-r01`` and ``layout-r06``): macro pins taken off before
the tree and hung on a branch buffer after it (skew 124 ps at SS, 3,879 hold
buffers), macros balanced with the flip-flops (hold missed by 8 ps at the
queue macros' inputs at FF once extracted), and each macro's leaf buffer
moved one or two levels up the tree by hand (skew 46 ps, run
``layout-trial-f`` in ``runs/runs.csv``).

``make clock-report`` runs ``scripts/clock_report.tcl`` once for each
corner, each in a session of its own, on a stage
(``REPORT_STAGE``, default ``6_final``) with its parasitics
(``REPORT_PARASITICS``: ``placement``, ``global_routing``, ``extract`` or a
SPEF file). It writes ``build/flow/reports/asap7/kladno_ces/base/
clock_STAGE/CORNER.txt``. A latency is the mean of the early and late
arrival, as the port budgets take it. On the final layout of run
``frozen-t2``, extracted:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
     - Behind a clock gate / free tree (ps)
     - Port registers from the mean (ps)
     - Largest slew at a register (ps)
     - Macro lead (ps)
   * - SS
     - 343.3
     - 14.1
     - 335.5-349.2 / 335.1-346.8
     - 8.0
     - 50.3
     - 39.1-52.1
   * - TT
     - 256.7
     - 13.0
     - 249.5-261.3 / 251.1-262.6
     - 6.8
     - 36.9
     - 27.7-41.6
   * - FF
     - 207.7
     - 15.0
     - 200.3-211.7 / 203.1-215.3
     - 7.4
     - 31.2
     - 20.2-35.5

The macro lead is the mean latency of the registers that drive a macro's
inputs less the latest of its clock pins; from the earliest of those
registers it is at least 34.1 ps at SS (queue 3) and 13.3 ps at FF
(``u_tlb_ram[0]``). The clock gates arrive 91 ps before the registers at SS,
on the means.

Timing repair
-------------

From the tree on, every stage times SS and FF together (``CORNERS``, set by
``flow/flow.mk`` for those stages alone, so that placement stays at SS).
Setup is repaired at SS with a margin of 5 ps, hold at SS and FF with
10 ps, on top of the SDC's 8 ps of hold uncertainty; TT lies between them
and is checked by the clock report and at sign-off. Sign-off read hold at
FF up to 3.2 ps worse than the flow's extraction on its 200 worst ends (run
``layout-eba1357``, ``make slack-correlation``), so the flow repairs hold to
10 ps for about 6 ps at sign-off.

- Estimates follow the kit's extraction rules from the tree step on
  (``flow/extraction_rc.tcl``). With the per-layer values alone the tree
  came about 30 ps later at SS than extracted and its branches moved by
  different amounts, which hid hold misses at the macro inputs (run
  ``layout-r06``).
- After the tree, ``flow/post_cts.tcl`` reads the functional SDC again with
  the tree built, so that the port budgets count from the mean arrival at
  the registers; ``flow/global_route.tcl`` does the same before global
  routing.
- Hold repair mends only the ends that miss the margin
  (``flow/repair.tcl``); otherwise it pads ends that meet it, 2,995 buffers
  for 239 failing ends after global routing (run ``layout-r03``). The hold
  delay cells HB1xp67 to HB4xp67 are freed for these stages.
- The SDC holds ``scan_en`` at 0, which leaves its nets without a slew for
  the repairs. The scan enable tree is repaired with the case analysis lifted
  after the tree and before global routing: the SE pins of 42 clock gates
  had reached 350 ps at SS against Liberty's 320 ps (run ``layout-r08``).
- An output port whose net also drives logic gets a buffer of its own
  (``flow/port_buffers.tcl``): the scan stitch hangs some ``scan_out`` ports
  on a flip-flop's QN net.

Every input port has a hold budget of 0 ps from the mean arrival, against
registers on port paths clocked up to 8 ps from the mean and 5% of on-chip
variation on a tree of 343 ps at SS, so the registers loaded from input
ports need hold buffers; so do the scan inputs where a chain joins
flip-flops on different leaves. The clock report counts the hold buffers by
the ends they delay. On the final layout of run ``frozen-t2`` there are
2,087 (138.5 um2): 1,460 before scan inputs, 627 before registers loaded
from input ports, and none before a macro input or another register.
``make figures`` counts the same 2,087 in the final netlist by origin; the
flow's logs give 1,834 of them inserted after the tree, 183 after global
routing and 70 in the ECO round.

Routing
-------

Signals route on M2 to M7 and reach the cells' pins on M1, the clock on M4
to M7; M8 and M9 carry only the power mesh. Global routing keeps the
platform's reduction of 25% on every layer. In run ``frozen-t2`` it ends
with 137 tracks over the reduced capacity on 135 gcell edges, all with free
tracks left, 112 of those tracks on M6 (``5_1_grt.log`` and
``congestion.rpt``). They lie at the inner pin edges of the queue pairs, as
at placement, the tightest beside queue 2's pins between the two rows
(109% of what detailed routing can fill; 0.3% of the die is above 100%).

The count and semaphore macros need one change before routing
(``flow/macro_pin_access.tcl``). Their pins are 24 nm squares on M4 at one
edge, on the same rows as their supply stripes, which begin 24 nm inside the
pins. The router reaches each pin through a via to M5 on the nearest M5
track and extends the M4 under the via towards +x for minimum area. At the
west-facing count macro an M5 track lies inside the pin column, so the
extension ran onto the stripes: 244 shorts and spacing faults. M5 is
blocked over such a pin column, where a track lies inside it and a stripe
begins within one pitch, and the router takes the track outside; the
blockage is not written to the final DEF. Detailed routing then ends with no
violation that the router counts; in run ``frozen-t2`` it reports, apart
from these, one short on M5 among cells (DRT-9916), which sign-off's DRC
reads on the final layout.

Filler and decap cells fill every row after routing; the kit has no metal
fill and no antenna rules. The GDS takes the cells' layouts and leaves the
macros, which have none, empty (``GDS_ALLOW_EMPTY``).

``make eco`` runs one ECO round (``flow/eco.tcl``) on the routed and filled
database, timed on its own extraction at SS and FF, while an end is within
the repair margins or over a slew or capacitance limit: the repairs, the new
and resized cells placed with the rest locked, the wires of every touched
net removed and routed again, fill and supply connections again. The final
DEF, netlist, SPEF and GDS follow from its database. In run ``frozen-t2``
it found hold at 6.4 ps at FF and setup at 33.4 ps at SS, inserted 70 hold
buffers and 2 slew buffers and resized 8 cells, routed 156 nets again with
no violation left, and ended at 10.0 ps of hold, setup unchanged
(``6_eco.log``).

Views and sign-off
------------------

``make views`` writes the hand-off views into ``build/views``: the GDS, an
abstract LEF, a Liberty model and a SPEF for SS, TT and FF, each corner in a
session of its own, the final netlist, and a plain SDC of each mode and
corner, with the port delays as numbers against ``clk`` (``flow/views_sdc.tcl``).
The Liberty models come from the corner's functional SDC without
``set_driving_cell``, whose driver delay would otherwise be counted into
every arc. ASAP7 has one set of extraction rules, so the three SPEF files
come from the same rules. ``make views-check`` loads every SDC in a plain
timing session with the views and compares its slack with sign-off's
(KLADNO-CES integration notes).

``make signoff-frozen`` runs the whole sign-off on
``build/flow/6_final.def`` and the final GDS (``signoff/kladno_ces.toml``,
``[files]``) with 8 jobs after the ECO round, and ``make signoff`` runs it
in its first lane with 7. In run ``signoff-65fe76c`` the final layout
passed every check: setup slack 42.8 ps at SS and hold slack 7.0 ps at FF
over both modes and all corners, 9,413.8 um2 of cells, 93.4 mW. Its
figures are recorded in ``runs/signoff.csv`` (``make signoff
SIGNOFF_ARGS=--record``, after a change that moves them), and the runs
that led to it in ``runs/``.

From the placed design to the GDS the flow took about 85 s on 6 threads in
run ``frozen-t2`` (clock tree 30 s, global routing 17 s, detailed routing
16 s, fill 4 s, final report 7 s, GDS 11 s), and the ECO round about 40 s.
The views take about 3 minutes, as timed on release 1.0's layout, and the
sign-off took 32 minutes at 7 threads in run ``signoff-65fe76c``.

The 1 GHz grade
---------------

The grade (``grade_1ghz/``) keeps the frozen design's outline, pins, macro
places, power grid, scan swap and clock buffer: its
``grade_1ghz/flow/config.mk`` includes ``flow/config.mk``, names the hooks
that differ and sets the clock tree's skew bound of ``tools/pnr_options.mk``
(25 ps) in place of the frozen design's 35 ps. Its pins come from the same
script and the same outline, so their shapes and order equal revision B's,
which sign-off's ``[frozen]`` table holds against the final layout of the
write-permission ECO.

.. image:: ../runs/kladno_ces_1ghz_units.png

The picture (``make runs/kladno_ces_1ghz_units.png``, from the routed layout
of the grade's sign-off run) colours the grade's placed cells by unit as
above, with the spare cells in yellow.

Timing repair at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

``grade_1ghz/flow/detail_place.tcl`` repairs setup once after detailed
placement, on the placement's wire estimates, with the port buffers kept.
Without it the placed timing at SS missed the grade's target of 5% of the
period by 9 ps: three MMU request outputs at -58.8 ps, each an x1 scan
flip-flop driving its output inverter and its chain neighbour's scan input
(run ``grade-t4``). With it no setup endpoint is under 40 ps at placement
(``make grade-classes CLASSES_STAGE=3_place CLASSES_PARASITICS=placement``).

Spare cells
~~~~~~~~~~~

A late logic change in a routed block is cheapest where unused gates
already stand near the logic it touches. The write-permission change of
revision B placed 106 logic cells of 15 kinds, mostly where the TLB's result
feeds the fault logic and the completion unit, and no flip-flop:

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed by revision B
     - In each island
   * - INVx1, OA332x1
     - 25, 26
     - 9, 9
   * - AND3x1, OR2x2, OA222x2
     - 12, 10, 10
     - 4, 4, 4
   * - OAI22x1
     - 8
     - 3
   * - AND2x2, AO32x1, NOR2x1, AO21x1, OR2x4, INVx3, AO22x1, AO332x1, OR5x1
     - 3, 3, 2, 2, 1, 1, 1, 1, 1
     - 1 each

An island holds every kind at a third of its count, rounded up: 42 cells,
and 11 tie cells that hold their inputs low, 16 inputs to a tie. Six
islands, so that a change of the size of revision B fits in the islands
near the logic it touches: one at the centre of the TLB's result and fault
registers, one at the centre of each pair of chunkers, and one at the centre
of the completion unit. ``grade_1ghz/flow/spare_cells.tcl`` finds each
centre by query after global placement, creates the island's cells in a
block of rows there, ties their inputs, leaves their outputs open and marks
them and their tie nets as kept from repair; detailed placement then
legalises them. They are not flip-flops, so no chain holds them, and
``make grade-figures`` counts them apart from the function's cells. On the
final layout:

.. list-table::
   :header-rows: 1

   * - Island
     - Centre (um)
     - Cells found there
   * - TLB result and fault logic
     - 60.2, 57.4
     - 156
   * - Chunkers 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - 62.8, 20.0; 108.2, 18.6; 158.6, 18.8; 204.5, 19.4
     - 1,608 each
   * - Completion
     - 179.4, 94.4
     - 2,145

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are cut by location after global placement, before the tree
exists, and the tree then groups the flip-flops into leaves of its own. In
revision B laid out at 1 GHz (run ``grade-r01``), 3,379 hold buffers stood
in the final layout, 2,653 of their chains ended at a scan input, and 2,612
of those scan links joined flip-flops on two leaf nets. A link whose
launching leaf is clocked early needs delay.

After the tree, ``grade_1ghz/flow/scan_restitch.tcl`` follows each chain
from its ``scan_in`` through buffers and inverter pairs, keeps its members
and its first and last flip-flop, groups the rest by clock leaf net and
orders the groups from the latest arrival to the earliest, so that no link
between groups launches early; buffers left without a load are removed. The
scan report's lengths and ends stay valid, and the scan flush checks every
chain of the final netlist. On the final layout the links between leaf nets
fell from 6,819 to 1,445, the tree step's hold repair from 1,648 buffers
(with half the chains regrouped) to 780, and the final layout holds 820
hold buffers, 181 of their chains ending at a scan input and 360 at a D
pin.

MMU input pin registers
~~~~~~~~~~~~~~~~~~~~~~~

The MMU inputs leave the block 235 ps (KLADNO-CES specification, The 1 GHz
grade). After the tree, ``grade_1ghz/flow/mmu_pin_clock.tcl`` finds the 36
registers behind ``mmu_rsp_valid``, ``mmu_rsp_data`` and ``mmu_req_ready``
and moves them onto a clock net of their own behind one buffer. It tries
the tree nets as feeds, with the buffer at the registers' centre or part of
the way to the feed and in three sizes, and keeps the feed that gives the
data path the widest window: 2.4 times the registers' lead on the mean at
FF less 0.95 times their lead at SS, within a lead at SS of
``MMU_CLOCK_LEAD`` (46 ps), under sign-off's bound of 50 ps. On the final
layout the feed is a leaf net 121 um away through a BUFx8: 37 ps ahead of
the mean at SS and 14 ps at FF.

The flow times SS and FF in one session and takes the budget's reference
register of SS for FF too, so on these registers it reads hold at FF about
6 ps better and setup at SS about 9 ps worse than sign-off, which times one
corner a session. After the ECO round, ``grade_1ghz/flow/hold_eco.tcl``
therefore places one delay cell ahead of each end still under 10 ps of hold
in the flow's view (``HOLD_ECO_TARGET``), the fastest that reaches it, and
on paths from input ports lets the flow's setup slack fall to 0: 20 cells on
the final layout, all on the MMU response pins. On the released layout
sign-off reads setup at +9.0 ps and hold at FF at +1.3 ps on these
registers, the grade's tightest window.

Readies' reset in metal
~~~~~~~~~~~~~~~~~~~~~~~

The readies' clear of the first reset register (KLADNO-CES specification,
Clocking, reset and modes) is taken into the grade's released layout in
metal alone, by the stage and scripts of revision C below
(``grade_1ghz/mend.mk``, ``make grade-mend-layout``): the grade's layout
flow builds the released layout from the released grade's RTL (the frozen
units with ``grade_1ghz/reset_ready.patch`` taken out of a copy, and the
grade's package and TLB), the grade's sources, which hold the clear, are
synthesised with the same script, and the comparison, mapping, patch and
route of steps 2 to 6 take the change onto the spare cells. That layout is
the grade's signed-off one, and revision C starts from it. The grade's
layout laid out anew with the patch met the MMU pin window no longer: setup
at SS on ``mmu_rsp_data[31]`` and hold at FF on ``mmu_rsp_data[21]`` missed
by 7.8 and 2.6 ps in sign-off.

The comparison finds the nine ready registers changed and mends them with
one AND2 of the old clear term and the first reset register's output, as
the sync register's inverter drives it, which takes the place of that term
at the eight ``ing_ready`` gates and at ``ing_cfg_ready``'s D pin. It is
mapped onto the AND2x2 of the completion island, 37 um from the place that
the gate wants; eight nets are routed again, 411 um of wire on M2 to M7
(``make grade-mend-report``). The mapping takes the patch's inputs as they
are (``revc/spares.py --plain-inputs``): offered the register's inverted
output too, it tapped that x1 output through a spare inverter 127 um away,
and the register's scan-input load then read 342 ps of slew at SS against
the limit of 320 ps. In run ``signoff-59b2f4c`` sign-off reads the
grade's tightest window at setup +7.5 ps at SS and hold +1.9 ps at FF on
the MMU response pin registers (+9.0 and +1.3 ps on the released layout),
and its ``[frozen]`` table holds the base layers, pins, pin order and
outline against the released layout.

Revision C in metal
-------------------

Revision C (KLADNO-CES specification, Revisions) is taken into the 1 GHz
grade's signed-off layout as a change in metal alone: no cell is added,
removed, moved or resized, and the filler and decap cells stay where they
are. Only the wiring of the cells that the change uses and the nets of the
changed function change. The stage is ``revc/`` (``make revc-layout``); it
starts from the grade's final database as ``make grade-layout`` builds it,
with the readies' reset in metal (see above).

1. The revision C RTL (``revc/rtl.patch`` on copies of the grade's RTL) is
   synthesised with the grade's script and constraints. That netlist keeps
   every register, the fault queue's eight unread code bits too, and is the
   one that sign-off's equivalence check compares with the final layout.
   For the comparison of step 2 the same RTL is synthesised once more
   without the keep attribute of those bits, so that registers that nothing
   reads may go: the eight bits stand in the layout untouched either way.
2. ``eco/cones.py``, the comparison of revision B's ECO, compares the
   grade's layout with that netlist endpoint by endpoint over random
   patterns of the shared registers, macro outputs and inputs (the grade's
   own synthesized netlist against its layout first, as a check of the
   comparison), and writes the gates that mend each changed endpoint from
   the layout's own nets, and the gates that are then left without loads.
3. ``revc/spares.py`` groups those gates by the new nets that join them,
   writes each group as a module of assignments, and maps it with gatesyn
   onto the kinds of cell that stand within reach of the group: the spare
   cells and the gates that the change leaves without loads, which stand
   where the old logic was. A cell may also serve a kind whose function it
   computes with inputs tied together (an OA332 as a three-input AND, a
   NAND as an inverter). An input driven by an inverter or two-input gate,
   through buffers, is given as that gate's function, so that the mapper
   sees complementary inputs. An output whose pins are all on one gate takes
   that gate into the module, which then drives the gate's own output net.
   Each module is mapped against the grade's arrival and required times
   (``revc/arrivals.tcl``), the reach grows until the mapped gates fit, and
   each gate takes the nearest free cell that computes it; where a nearer
   gate took the one cell within reach that another gate can use, that gate
   is placed first and the group again. A spare that an earlier change
   wired in is not free. A net of the
   layout that gets three or more loads over 50 um from its driver reaches
   them through a spare buffer. The stage writes which cells it used, from
   which island, and which are left.
4. ``revc/patch.tcl`` makes the connections: a used spare's inputs leave
   their tie nets, a used gate leaves all its nets first, new nets join the
   cells and the layout's pins, and a net left with a driver and no load is
   taken away, its driver's output left open as a spare's is. A gate left
   without loads whose input loses its driver takes the net of another of
   its inputs, or the nearest tie net, so that no input is open. Tie nets
   that still hold spares stay kept from repair. Every net that gains or
   loses a pin loses its wires.
5. ``revc/route.tcl`` routes those nets and nothing else: while the router
   runs, every other routed net is marked special, which the router leaves
   alone, with a copy of its wires as special shapes for the router to
   avoid; afterwards the copies go, the script checks that every held net
   has the wires that it had, and the router's check of the whole block
   must find no violation.
6. The stock final report and GDS merge with the grade's settings.
7. ``make revc-timing`` times the grade's layout and revision C's at SS, TT
   and FF as sign-off does: one corner a session, parasitics extracted in
   openroad from the final DEF with the kit's via resistances, read before
   the constraints, and timing on chip variation. It fails on negative setup
   at SS or hold at FF. On the MMU input pin registers its slack equals
   sign-off's at SS and FF (``make revc-correlation``, at most 2 ps apart;
   ``make revc-correlation-bad`` fails on FF slack against SS's), where the
   flow's own final report, which times both corners in one session, reads
   hold there about 6 ps better.

Result
~~~~~~

In run ``signoff-59b2f4c``: no cell added, removed, moved or resized, 60
nets routed again by the stage (sign-off counts 67 nets whose
wiring differs, those taken away included), on M2 to M7 (``make
revc-report``: M2 232, M3 257, M4 528, M5 712, M6 211 and M7 101 um of
wire). The change uses 18 of the 251 free spare cells, all in the TLB
island (AO21, AO32, NOR2, OA222, OAI22, OR5, three AND3, AND2, six INVx1
and the OR2x4 that buffers one net to loads far from its driver), and five
of the twelve gates that it leaves without loads, at the fault port and the
TLB result registers; seven such gates stay without loads. 233 spares are
left: every island keeps all its kinds but the TLB island, which has no
AND2, AND3, AO21, AO32, NOR2, OR2x4 or OR5 left and three of its nine
INVx1, and the completion island, whose AND2 the readies' reset took.

.. list-table::
   :header-rows: 1

   * - Worst slack, ps
     - Setup at SS, before
     - after
     - Hold at FF, before
     - after
   * - MMU input pin registers
     - +7.5
     - +5.4
     - +1.9
     - +1.8
   * - TLB result registers
     - +58.1
     - +18.2
     - +10.0
     - +10.0
   * - TLB macro inputs
     - +60.1
     - +14.2
     - +56.5
     - +56.6
   * - Fault queue
     - +181.7
     - +9.9
     - +18.6
     - +18.6
   * - Fault port registers
     - +140.6
     - +138.3
     - +15.2
     - +15.0
   * - All other endpoints
     - +13.3
     - +11.3
     - +8.0
     - +7.9

(``make revc-classes``; "before" is the grade's signed-off layout, with the
readies' reset, rebuilt by ``make grade-layout``.) The fault queue loses
172 ps and the TLB result registers and macro inputs 40 to 46 ps: the
patch's gates in the TLB island, 55 to 86 um from the places that they
want, drive the fault queue's inputs and read compare nets of the tag
compare, which also drive the refill's macro enables.

What the spare set can and cannot take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The islands hold combinational kinds only (revision B's): no flip-flop, no
mux, no NAND, and no buffer above x4. A change that needs a register (a
new state bit, a pipeline stage, a delayed copy of a signal) cannot be
taken in metal at all. A mux is made from an AO22 or an OA222 with an
inverter, and a NAND from an OAI22 or an inverter after an AND; revision C
needed neither. The grade's islands stand at the centres of their units,
and two places that a late change touches most lack one:

- No island stands near the fault queue and port (x 22 to 37 um, y 109 to
  146 um); the nearest, the TLB island, is about 110 um away. Revision C's
  first mapping put the fault port logic there and missed setup by 618 ps.
  It was taken with the gates that the change left without loads next to
  the port, and with the RTL's queue encoding chosen so that they were
  enough.
- The TLB island (60, 57 um) stands 30 to 40 um east of the tag compare (x
  20 to 45 um). Gates placed there load compare nets that other paths
  share: the macro enables lose 46 ps.

A next layout should hold an island at the fault queue and port and one
west of the TLB island, at the tag compare; a few flip-flops in each
island, kept off the scan chains and the clock tree until used; AO22 and
OA222 in numbers for muxes; NAND2 and NOR2 beside the inverters; and a
BUFx8 or two for long nets.

Compact derivative
------------------

The compact derivative (KLADNO-CES specification, The compact derivative)
is revision C's function at 850 MHz in a smaller outline. Its settings,
``compact/flow/config.mk``, include the 1 GHz grade's, which include
release 1.0's, and name what differs: the outline, the macro and pin plan
(``compact/flow/geometry.tcl``, ``macros.tcl``, ``pins.tcl``), the spare
set (``spare_set.tcl``, ``spare_cells.tcl``), the power grid's macro halo
(``pdn.tcl``), and no clock branch for the MMU pin registers
(``MMU_CLOCK_LEAD`` = 0). Release 1.0's scan swap and stitch, clock tree,
repair and routing hooks serve unchanged, with the
grade's setup repair at placement, scan chains regrouped by clock leaf, the
scripted ECO round and the delay-cell stage. The released designs' scripts
are not changed. The plan below was reviewed before the first placement
(KLADNO-CES design review, Compact derivative); the figures are those of
the floorplan step on the netlist from which the outline was derived.

Outline
~~~~~~~

``compact/flow/floorplan.tcl`` applies release 1.0's rule (Outline) at 60%
and adds the spare set's area to the cells. On the netlist of revision C
synthesized at 850 MHz (52,676 cells, of which 14 are macros, from
``make compact-synth``):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells
     - 7,721.6 um2
   * - Spare cells (10 islands of 59 cells and 14 ties)
     - 76.8 um2
   * - Macros (14)
     - 17,224.0 um2
   * - Core at 60%
     - 250.128 x 166.860 um (4,632 sites, 618 rows), 59.95%
   * - Die, with release 1.0's margins of 2.052 and 2.160 um
     - 254.232 x 171.180 um = 43,519.4 um2
   * - Against release 1.0's die of 49,831.5 um2
     - 12.67% smaller; the goal is at most 43,850 um2

The derived outline is written into ``compact/flow/config.mk`` as
``CORE_AREA`` and ``DIE_AREA`` and kept. On the netlist of commit
``501737a`` (52,447 cells, ``make compact-synth``) the same rule gives
7,712.8 um2 of standard cells and a core of 250.074 x 166.860 um; the
floorplan step prints both and keeps the committed outline, which the
cells, spare cells and macros fill to 59.93%. Release 1.0's requirement
of 52% starting utilisation is left for this derivative, whose chip
floorplan gives it 12% less area (KLADNO-CES design review, row K-8). The
floorplan step also holds the eight fault queue registers that nothing
reads (bit 2 of each code, kept by the RTL) through its sweep of unread
logic, and releases them before the scan swap
(``compact/flow/scan_swap.tcl``), so that the layout holds every register
of the synthesized netlist.

Macros
~~~~~~

Release 1.0 stacks the two TLB macros on the west edge, which needs a core
of 2 x 84 um plus two halos and four rows (174.1 um); the compact core is
166.86 um tall, 1.14 um short even of the two macros touching. They form a
step instead:

- ``u_tlb_ram[0]`` flush with the north-west corner of the core, MY, its
  pins facing east (x 2.052 to 18.772 um, y 84.816 to 168.816 um);
- ``u_tlb_ram[1]`` on the south edge of the core, two halos east of the
  first (x 23.814 to 40.534 um, y 2.160 to 86.160 um), R0, its pins facing
  west into the pocket under ``u_tlb_ram[0]`` (x 2.05 to 21.3 um, y 2.2 to
  82.3 um), which holds the MMU pins and their registers.

Each macro holds two ways of the four-way TLB, so the tag compare and hit
select of each way read only their own macro, next to its pins; only the
selected entry's fields cross the step.

The queue macros keep release 1.0's two rows of two facing pairs with
12 um channels, one row above the other so that each pair's channel runs
straight through both rows, from two halos east of ``u_tlb_ram[1]``
(x 45.576 um): 21.8 um of cells stand between ``u_tlb_ram[0]``'s pins and
queue 0 (release 1.0: 19.6 um). The semaphore pair stands back to back with
the upper row, two halos from its end, flush east; its channel takes what
is left, 6.088 um, against the 12 um of release 1.0, since its 64-bit words
need about 3 um of vertical tracks at 60% use. The count pair stands as in
release 1.0, 15.8 um east of the lower row. The rules are in
``floorplan_places`` of ``compact/flow/geometry.tcl``; it stops the flow if
the semaphore channel falls under ``COMPACT_SEM_CHANNEL_MIN`` (5 um), if
the lower row reaches the count pair's halo, or if less than a channel's
width is left east of ``u_tlb_ram[0]``.

.. code-block:: text

              north: flt_*       ing_*                          sem_*
      +----------------------------------------------------------------+
      |TLB0 |TLB | DQ0> <DQ1  DQ2> <DQ3 |SEM0 SEM1                     |
      |     |log.| DQ4> <DQ5  DQ6> <DQ7 |  CNT0 CNT1                   |
    W |MMU  |TLB1|  read mux, cursors, arbiters,    retire             | E
      |regs |    | chunker 0 | 1 | ...              | chunker 7        |
      +----------------------------------------------------------------+
                   south: eng 0 ... eng 7, each over its own slice

The band under the lower queue row, from the core's south edge to the
row's halo at y 62.9 um and from ``u_tlb_ram[1]``'s halo to the east edge,
has 12,662 um2 of rows (release 1.0's band: 18,030 um2). In the grade it
held 78% of the standard-cell area at 39.0% (``make compact-band`` reads
any stage's DEF); the same cells come to about 56% here, under the
placement density of 60%, so the band's density is measured at placement
and global route of each trial rather than assumed (KLADNO-CES design
review, row K-2).

Pins
~~~~

``compact/flow/pins.tcl`` is release 1.0's script with the regions of the
compact plan: the same edges, layers and order, each group spread over its
part of the shorter edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Pins
     - Place
   * - North
     - 65, 270, 181
     - Faults from ``u_tlb_ram[0]``'s halo to the queue rows (24.3 um),
       ingress over the rows (162.0 um), semaphores from the rows' end to
       the east corner (42.1 um)
   * - South
     - 8 x 147
     - Eight slices of 26.1 um from ``u_tlb_ram[1]``'s halo to the east
       corner, 209.1 um in all (release 1.0: 31.1 um slices over 248.9 um),
       0.17 um apart (0.2 um)
   * - West
     - 131
     - On M6, four tracks apart, centred on the pocket under
       ``u_tlb_ram[0]``
   * - East
     - 131
     - Below the count macros, as in release 1.0

Sign-off holds release 1.0's pin edges and order with its ``[frozen]``
table (``keep = ["pin_order"]``, started from the frozen design's final
layout).

Power grid
~~~~~~~~~~

Release 1.0's grid (Power grid), with one change in
``compact/flow/pdn.tcl``: the macro grid's halo. The cells' power is about
the same as release 1.0's at 850 MHz, but the rows shrink by a quarter
(25,775 to 19,352 um2 beside the macros), so the cells' current per unit
area rises about 1.33 times, and the M8 and M9 mesh has 12 straps a rail
instead of 13. Release 1.0's drop scaled so lies between 1.9% (macros
dominating) and 2.6% (cells dominating) (KLADNO-CES design review, row
K-5).

Sign-off read more: 2.80%, 3.81%, 4.51% and 4.10% on VDD in runs
``compact-t1`` to ``compact-t4``, each time in the middle of the north
strip above the queue macros, where the write data register and the large
inverters that carry the write data to all eight queue macros stand in
rows 2.5 um tall over 160 um; everywhere else under 1.6%. By row, the drop
sat on the strip's lowest row alone (22.6 to 28.7 mV between x 110 and
150 um, against 1.3 to 2.9 mV one row higher). The core grid's straps stop
at the macro grid's outline, the macro and its halo; with release 1.0's
halo of 2.5 um, which is also the rows' halo, no via stack from M2 to M5
reached the lowest rail above a macro, which took its supply along 18 nm of
M1 and M2 from the strip's ends. An M8 strap pair moved over the strip
(``compact-t3``) and M5 straps at half the pitch (``compact-t4``) did not
reach that rail and were taken back. The macro grid's halo is 1.5 um
(``COMPACT_MACRO_GRID_HALO``), 1 um inside the rows' halo, so the core's
straps reach the lowest rail above every macro: sign-off reads 1.83% on
VDD and 1.83% on VSS (run ``signoff-501737a``), the worst at the east edge
of queue pair 0's channel, not in the strip.

Spare cells
~~~~~~~~~~~

The set answers what revision C found (What the spare set can and cannot
take). Each island holds the grade's kinds, with AO22x1 and OA222x2 raised
to 6 each for muxes, NAND2x1 and NOR2x1 at 4 each beside the inverters, one
BUFx8 for a long net, and two flip-flops: 59 cells and 14 tie cells. Ten
islands, each at the centre of the registers or cells it serves:

- ``tlb``: the TLB's lookup registers, as in the grade;
- ``tag_compare_0`` and ``tag_compare_1``: the standard cells that read
  each TLB macro's outputs, one island at each macro, since their pins face
  apart across the step;
- ``fault_queue``: the fault queue and fault port registers
  (``u_cpl.fault_*``, ``u_cpl.flt_*``);
- four chunker islands, as in the grade;
- ``retirement``: the retirement and semaphore state of the completion
  unit, by the semaphore and count macros;
- ``completion_queues``: the engine completion queues and their pin
  registers.

An island whose centre falls on a macro or its halo moves to the nearest
point on a 0.5 um grid at least 4 um clear of every halo; more than 30 um
stops the flow (``compact/flow/spare_cells.tcl``). The grade's completion
island, centred on three separate groups, stood in a queue channel; here
each island's report (``spare_cells.txt``) gives its centre, the cells
found there and how far it moved.

The spare flip-flops (``COMPACT_SPARE_FLOPS``, two an island) are
DFFHQNx1, the synthesized flip-flop before the scan swap, with their clock
and data tied low: no chain holds them, the clock tree does not clock them,
and they are left free of ``dont_touch``, since the tree builder stops at a
kept register. Whether sign-off accepts such a register was tried before
they joined the set, on copies of the grade's routed layout with three
spare flip-flops each, with sign-off's structure, equivalence, RTL,
crossing, placement, grid, routing and timing checks: a DFFHQNx1 and an
SDFHx1 with their clocks tied low, and an SDFHx1 on a leaf clock net. All
three passed with no configuration entry; sign-off takes a tied clock pin
as a tied register, and its equivalence and RTL checks leave out registers
that drive nothing. Sign-off does not trace scan chains; the project's place
check counts scan flip-flops outside every chain, so an SDFHx1 spare would
fail it, while a DFFHQNx1 is no scan flip-flop. A change that uses a spare
flip-flop moves its clock onto a nearby leaf net of the tree (a change of a
clock net) and leaves it outside the chains. Drc, lvs, power and the drop
were not run in that trial.

Result
~~~~~~

Run ``signoff-501737a`` (commit ``501737a``) signed off the layout with
SIGNOFF PASS; the trials that led to its plan are runs ``compact-t1`` to
``compact-t4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 254.232 x 171.180 um (43,519.4 um2, 12.67% below release 1.0's);
       core 250.128 x 166.860 um
   * - Utilisation: at start, after placement, after routing
     - 59.93%, 63.34%, 63.96% (cells, taps and macros over the core; ``make
       compact-place-check``, ``make compact-figures``)
   * - Band under the queue rows, after placement and routing
     - 51.9%, 53.1%; the queue channels 46 to 55% (``make compact-band``)
   * - Global route
     - 197 tracks over capacity on 196 edges, 0.2% of the die above 100%,
       tightest 107% over queue 2's pin edge in the upper row; detailed
       route 0 violations
   * - Cells
     - 60,837 placed and 730 spare (20 flip-flops); 949 hold buffers; SLVT
       6.1% (``make compact-figures``)
   * - Timing
     - setup +47.8 ps at SS; hold +26.5 / +15.6 / +7.5 ps at SS / TT / FF;
       shift +6,392 ps; port registers 14.4 ps from the mean arrival at SS
       (sign-off)
   * - Drop and power
     - 1.83% on VDD, 1.83% on VSS; 93.7 mW on the drawn workload
       (sign-off, estimates)

.. image:: ../runs/kladno_ces_compact_units.png

The picture (``make runs/kladno_ces_compact_units.png``) colours the
placed cells of the signed-off layout by unit as above, with the spare
cells in yellow.


Low-power derivative
--------------------

The low-power derivative (KLADNO-CES specification, The low-power
derivative) is the compact derivative with a clock gate in front of each
macro clock pin. Its settings, ``lp/flow/config.mk``, include the compact
derivative's and name what differs: the gates' places after global
placement (``lp/flow/global_place.tcl``) and the macros' clock lead given
to the gates (``lp/flow/pre_cts.tcl``). The outline, macro and pin plan,
power grid, spare set, scan, repair, routing, ECO round and delay-cell
stage are the compact derivative's, unchanged; the compact derivative's
and the released designs' scripts are not changed. The plan below was
written before the first placement.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

From the compact derivative's sign-off (run ``signoff-compact-7469017``,
typical corner, drawn workload window), by class and by unit from its
``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - Class
     - mW
   * - Fixed macro estimates (the requirements' 3, 3, 5 and 1.5 mW a macro)
     - 43.0
   * - Macros' own views: 16 clock pins at 2.29 mW, and leakage
     - 36.6 + 1.8
   * - Flip-flops (13,103)
     - 4.7
   * - Combinational cells (47,093)
     - 4.9
   * - Clock tree buffers (799) and the 112 clock gates
     - 2.9 + 0.05
   * - Total
     - 94.0

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros' views, mW
     - Flip-flops, mW
   * - ``u_dq`` (8 queue macros)
     - 19.33
     - 0.51
   * - ``u_cpl`` (2 count and 2 semaphore macros)
     - 14.25
     - 1.55
   * - ``u_tlb`` (2 TLB macros)
     - 4.87
     - 0.92
   * - ``gen_engine[*].u_chunker``
     -
     - 0.94
   * - ``u_ingress``
     -
     - 0.60
   * - ``gen_engine[*].u_arb``
     -
     - 0.15

Combinational cells and the clock tree are not named by unit in the flat
netlist (4.9 and 2.9 mW). A macro clock pin draws 1.345 pJ at each rising
and each falling edge, 2.29 mW at 850 MHz, whether the macro is enabled or
not. With each clock stopped outside the cycles that use it, the expected
saving is that power times the share of cycles without an access, from the
same run's activity:

.. list-table::
   :header-rows: 1

   * - Macros
     - Enable duty
     - Expected saving, mW
   * - 8 queue macros
     - 0.03 to 0.34%
     - 18.26
   * - 2 semaphore macros
     - 1.43%
     - 4.51
   * - count macro 0, read and write ports
     - 19.2%
     - 3.70
   * - count macro 1, read and write ports
     - 80.1%
     - 0.91
   * - 2 TLB macros
     - 100%
     - 0
   * - Total
     -
     - 27.4

That gives about 66.7 mW before the gates' own power, against the goal of
70.5 mW. The TLB macros are read at every cycle of the window (two lookups
a chunk, one a cycle), so their gates save nothing on the drawn workload;
they are kept for the cycles without lookups (an idle block, a halted
instance), where the macros would otherwise draw 4.6 mW.

Macro clock gates
~~~~~~~~~~~~~~~~~

The plan as first written was reviewed before the first placement
(KLADNO-CES design review, Low-power derivative); the items below are the
plan after its findings.

- Cell: the kit's ``ICGx8DC`` (``ces_macro_clock_gate``). A macro clock pin
  is 25 fF; an ``ICGx1`` drives it in 184 ps with 357 ps of slew at SS,
  beyond the macros' 227 ps limit, and the flow may not resize clock gates
  (``ICG*`` is in its list of cells not to use), so the cell is chosen in
  the RTL.
- Places: after global placement each of the 16 gates is moved to the
  first site outside its macro's rows halo (``MACRO_ROWS_HALO_X``,
  2.5 um), at the height of the clock pin that it drives (the pins are on
  the macro's west edge in the LEF, east where the macro is mirrored), and
  the detailed placer legalises it there. ``make lp-gate-report`` reports,
  on a saved stage, each macro clock pin with its gate, the clock buffers
  between them and the gate's distance from the pin, and fails on a macro
  clock pin without a gate of its own (``make lp-gates-bad`` shows it
  failing).
- Clock tree: the tree builder treats each gate's clock pin as a sink of
  the register tree and puts one ``BUFx12`` behind each gate, as it does
  behind the 112 register gates. Release 1.0 asks the tree for the macros'
  lead of ``MACRO_CLOCK_LEAD`` (50 ps at SS) on their clock pins
  (``flow/macro_clocks.tcl``); the derivative keeps that request on the
  macro pins behind the gates, and the tree builds it through the gate and
  its buffer, since it counts the time through the design's own gates. A
  request on the gate's clock pin instead would have left the macro pins
  timed as ideal in the flow.
- Enable timing: each enable must reach its gate a latch setup before the
  gate's clock, which arrives ahead of the macro pin by the gate and its
  buffer: the enable paths (queue write or cursor load selection; lookup
  grant or TLB state; semaphore record or retirement; completion stage
  valid bits) are read at placement by class of path. On the synthesized
  netlist at SS with ideal wires the tightest are the count macros' read
  gates, through the completion round robin to ``s0_inst[2]``.
- Hold into the macros: the macros need 50 ps of hold at every input; with
  the macro pins' lead kept, the hold buffers are expected near the
  compact's count (850 in run ``signoff-compact-7469017``), counted at each
  trial.
- Power grid and IR drop: the compact's grid; the current falls with the
  power, so the drop is expected below the compact's (2.21 / 2.32% in run
  ``signoff-compact-7469017``).
- Spare set: the compact's islands, unchanged; the gates take no spare
  cells.

Register gating
~~~~~~~~~~~~~~~

In run ``signoff-compact-7469017``, of the compact's 13,103 flip-flops
(4.4 mW with their leakage) 10,200 are behind its 112 register gates; the
tree's buffers draw 3.0 mW, of which 1.2 mW clock the 2,883 ungated
flip-flops and 0.9 mW are trunk buffers.
The ungated flip-flops were grouped by RTL register and enable from the
compact's final netlist (each flip-flop's clock traced back through the
tree to a gate or the root; each enable found from the logic in front of
its D pin), with the enable's duty from the same run's activity, and the
saving of a new gate estimated as the group's clock-pin power and leaf
buffer share times the share of cycles without the enable, less the gate's
own power, the load of its clock pin and a buffer behind it. The largest
groups:

.. list-table::
   :header-rows: 1

   * - Register (unit)
     - Flip-flops
     - Enable duty
     - Estimated saving, mW
   * - ``fault_entry`` (``u_cpl``)
     - 440
     - 0
     - 0.61
   * - ``rsp_queue_q`` (``u_tlb``)
     - 264
     - 0
     - 0.36
   * - ``sem_entry`` (``u_cpl``)
     - 230
     - 0
     - 0.32
   * - ``refill_*_q`` (``u_tlb``)
     - 62
     - 0
     - 0.09
   * - queue pointers (``u_dq``, three registers)
     - 168
     - 0.01 to 0.17%
     - 0.21
   * - TLB miss entries, oldest tags, chunker valid bits, arbiter
     - 136
     - 0 to 6%
     - 0.15
   * - semaphore, MMU request and fault port registers
     - 294
     - 100%
     - none
   * - Fifteen largest groups
     - 1,618
     -
     - 1.58

No register gating is added. The fifteen largest groups would save about
1.6 mW, 1.7% of the compact's power, against a goal that the macro gates
are expected to meet with about 4 mW to spare; and each group has a reason
against it: the three queues are idle only because the drawn workload has
no faults, MMU responses or back-pressure, ``fault_entry`` holds the
registers that revision C's metal change keeps, ``sem_entry``'s enable
runs through ``sem_ready`` (590 ps of input delay) and the chunker's valid
bits through ``eng_chunk_ready`` (470 ps), the refill, pointer and oldest
tag enables are 9 to 15 gate levels deep, and the port registers reload in
every idle cycle, which the interface would have to allow before they
could be narrowed. The estimate rests on one workload window and has no
timing analysis of the new gates.

Each trial is judged at placement and global route (timing by class of
path, the gates' places, congestion), and each routed trial by sign-off's
power check run alone (``--only`` with its own ``--out``), class by class
and by unit from ``power/instances.tsv``.

Result
~~~~~~

Run ``signoff-501737a`` (commit ``501737a``) signed off the layout with
SIGNOFF PASS; its plan is that of the first layout after the review, run
``lp-t1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - the compact derivative's: 254.232 x 171.180 um, core 250.128 x
       166.860 um; pins and outline held by sign-off's ``frozen`` table
   * - Utilisation: after placement, after routing
     - 63.44%, 64.30% (the compact's 63.34%, 63.96%; ``make
       lp-place-check``, ``make lp-figures``)
   * - Macro clock gates
     - 16 ``ICGx8DC``, each 2.7 to 9.3 um from its macro's clock pin
       after placement (``make lp-gate-report``), with one ``BUFx12``
       behind each after the tree; the macro pins lead their driving
       registers by 41.4 to 58.8 ps at SS after the tree (``make
       lp-clock-report``, placement parasitics)
   * - Global route
     - 183 tracks over capacity (the compact's 197); detailed route 0
       violations
   * - Cells
     - 61,925 placed and 730 spare; 1,245 clock buffers (the compact's
       751; 413 of the 494 more stand behind the register gates), 839 hold
       buffers; SLVT 3.9% (``make lp-figures``)
   * - Timing
     - setup +24.2 ps at SS; hold +21.8 / +14.4 / +7.4 ps at SS / TT /
       FF; shift +6,365 ps; port registers 13.3 ps from the mean arrival
       at SS (sign-off)
   * - Drop and power
     - 2.09% on VDD, 2.13% on VSS (the compact's 1.83 and 1.83%); 66.9 mW
       on the drawn workload, 28.6% below the compact's 93.7 mW (sign-off,
       estimates)

The saving by class, by unit and by macro, with each macro's enable duty
and clock-pin transitions, is given by ``python3 lp/power_report.py`` on
the two designs' sign-off folders: the macros' class falls by 27.39 mW,
the clock class rises by 0.49 mW with the added buffers, switching by
0.12 mW and the combinational cells by 0.07 mW, and the sequential and
leakage classes move by less than 0.03 mW.

.. image:: ../runs/kladno_ces_lp_units.png

The picture (``make runs/kladno_ces_lp_units.png``) colours the placed
cells of the signed-off layout by unit as above and frames the 16 macro
clock gates in red.

Deep-queue derivative
---------------------

The deep-queue derivative (KLADNO-CES specification, The deep-queue
derivative) is the low-power derivative's function with eight
``fakeram7_256x256`` queue macros, 84 um tall instead of 46.8, in an
outline of its own. Its settings, ``deep/flow/config.mk``, include the
low-power derivative's, which include the compact derivative's, and name
what differs: the queue macro, the outline, and the macro and pin plan
(``deep/flow/geometry.tcl``, ``macros.tcl``, ``pins.tcl``). The compact
derivative's outline rule, power grid, spare set, scan, repair and ECO
stages and the low-power derivative's macro clock gate placement serve
unchanged. The plan below is reviewed before the first placement
(KLADNO-CES design review, Deep-queue derivative); the figures are those
of the floorplan step on the committed settings.

Outline
~~~~~~~

The compact derivative's floorplan step (``compact/flow/floorplan.tcl``)
at the requirements' 52% and 1.5:1, on the derivative's netlist
synthesized at 850 MHz (52,850 cells, of which 14 are macros, 13,131
flip-flops, from ``make deep-synth``; the low-power derivative's: 52,282
and 13,083, the 48 more flip-flops being the six pointer bits of each
queue):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells
     - 7,753.3 um2
   * - Spare cells (the compact derivative's set)
     - 76.8 um2
   * - Macros (14)
     - 27,119.2 um2
   * - Core at 52%
     - 317.520 x 211.680 um, 52.00%
   * - Die, with release 1.0's margins of 2.052 and 2.160 um
     - 321.624 x 216.000 um = 69,470.8 um2
   * - Against the limit of 71,000 um2
     - 2.2% below; release 1.0's die is 49,831.5 um2, the compact
       derivative's 43,519.4 um2

The derived outline is written into ``deep/flow/config.mk`` as
``CORE_AREA`` and ``DIE_AREA`` and kept. The netlist was synthesized again
on the derivative's constraints, which give the queue macros their 10% of
derate (KLADNO-CES design review, row Q-1): at commit ``501737a`` 52,903
cells, 7,766.9 um2, for which the same rule gives 317.628 x 211.950 um
(51.93% of that core, 52.02% of the kept one); the floorplan step prints
both and keeps the committed outline.

Macros
~~~~~~

A core 211.68 um tall holds the two TLB macros (84 um each) on the west
edge with 43.4 um between them, so they stand again as in release 1.0, one
at each end of the edge, MY, their pins facing east (y 2.160 to 86.160 and
129.600 to 213.600 um). The MMU pins stand on M6 in the gap between them,
the MMU request and response registers and the TLB's compare and fill
logic east of both macros, where both ways' pins face; the column of logic
between the TLB macros' halo and the queue block is ``DEEP_WEST_LOGIC``
(30 um). Stacking the two TLB macros touching, with the 39 um left at one
end, would put the MMU pins at a corner, one macro's pins 84 um further
from them, and leave the same logic column.

The queue macros keep the compact derivative's arrangement: two rows of two
facing pairs with 12 um channels, one row above the other so that each
pair's channel runs straight through both rows, pins facing the channel
(queues 0, 2, 4, 6 MY, 1, 3, 5, 7 R0), the upper row under the north strip
that holds the ingress pin registers and the write data register
(``floorplan_places`` sizes it from those flip-flops, at least four rows):

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - Queue block (8 macros)
     - x 53.784 to 215.824 um (162.0 um), y 35.952 to 208.752 um
       (172.8 um)
   * - Upper row (queues 0 to 3)
     - y 124.752 to 208.752 um
   * - Lower row (queues 4 to 7)
     - y 35.952 to 119.952 um, two halos below the upper row
   * - Channels of the facing pairs
     - x 87.03 to 99.04 and 170.52 to 182.57 um, 12.0 um each, 172.8 um
       long
   * - Between the pairs
     - 4.98 um (two halos and the site grid): no cells
   * - North strip
     - y 208.752 um (plus the halo) to the core's edge at 213.84 um
   * - Band under the lower row
     - y 2.16 to 33.45 um (31.3 um of rows) from the TLB macro's halo to
       the east edge
   * - West logic column
     - x 21.27 to 51.28 um between the TLB macros' and the queue block's
       halos, the full core height
   * - East region
     - x 218.32 to 277.60 um (59.3 um) beside the queue block, the full
       core height
   * - Semaphore pair
     - flush east at the top (x 280.098 and 302.852 um, y 166.896 to
       208.896 um), facing its channel of 6 um
   * - Count pair
     - flush east below the semaphore pair (x 290.844 and 311.212 um, y
       128.256 to 161.856 um), facing its 12 um channel

.. code-block:: text

             north: flt_*    ing_*                              sem_*
      +----------------------------------------------------------------+
      |TLB0 |  ingress strip, write data register |                    |
      |     | TLB | DQ0> <DQ1  DQ2> <DQ3 | completion |SEM0 SEM1       |
      |     |logic|                      | arbiters   |  CNT0 CNT1     |
    W | MMU |     | DQ4> <DQ5  DQ6> <DQ7 |            |                | E
      |TLB1 |     |                      | chunkers 5 to 7             |
      |     |  chunkers 0 to 4, under the queue rows                   |
      +----------------------------------------------------------------+
                  south: eng 0 ... eng 7, each over its own slice

The band under the queue rows and the east region's south part hold the
chunkers along the engine pins; completion stands in the east region by
the semaphore and count macros, the arbiters between. The placer sets the
exact split; each trial's density of the band, the channels and the east
region is read at placement and global route.

Read buses
~~~~~~~~~~

A queue macro's read data leave its lower 37 um on the channel side: the
lower row's at y 36 to 73 um, just above the band, the upper row's at y
125 to 162 um, in the middle of the block. The cursor loader reads one
queue a cycle and multiplexes its 256 bits into the loader's register and
then the instance's cursor and the semaphore record (KLADNO-CES
specification, Descriptor queues and cursors), so each channel carries the
read data of its two macros in both rows, 1,024 bits, into the 8-to-1
multiplexer, which the placer spreads over the channels and the band. The
two queue macros' Liberty views have the same clock-to-output (0.218 ns,
0.240 ns with the 10% derate); what is longer is the wire: the upper row's
data travel about 90 um down a channel to the band, and a path to the
first multiplexer level in another channel runs about 320 um. The class
"queue read into the head registers" is read at placement and after each
stage of each trial (``make deep-classes``).

Pins
~~~~

``deep/flow/pins.tcl`` is the compact derivative's script with this plan's
regions: release 1.0's edges, layers and order, each group spread over its
part of the longer edges.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Pins
     - Place
   * - North
     - 65, 270, 181
     - Faults from the TLB macros' halo to the queue block (32.5 um),
       ingress over the block (162.0 um), semaphores from the block's halo
       to the east corner (101.2 um)
   * - South
     - 8 x 147
     - Eight slices of 37.3 um from the TLB macro's halo to the east corner,
       298.3 um in all (compact: 26.1 um)
   * - West
     - 131
     - On M6, four tracks apart (y 91.2 to 124.5 um), centred on the gap
       between the TLB macros
   * - East
     - 131
     - Below the count macros (y 2.2 to 125.8 um)

Sign-off holds release 1.0's pin edges and order with its ``[frozen]``
table (``keep = ["pin_order"]``, started from the frozen design's final
layout).

Power grid
~~~~~~~~~~

The compact derivative's grid (``compact/flow/pdn.tcl``): the core's M1 and
M2 rails, M5 to M9 straps, M8 and M9 at 21.6 um, and M5 straps at 1.35 um
over each macro joined to the core's M6, the macro grid's halo 1 um inside
the rows' halo. The fixed macro estimates are 91 mW, 72 mW of them in the
eight queue macros over 28,000 um2 of the block; the compact derivative
carried 43 mW in all and read 2.32% at its worst (run
``signoff-compact-7469017``). The queue block's current comes down through
M9 to M5 into the macros' M4 supply stripes; with the die 1.6 times the
compact's and the same mesh pitch, the block has about 1.6 times the
compact's M8 and M9 straps over 2.1 times its macro power.
The drop is read on each trial's sign-off drop map; where it exceeds 3%,
the next trial adds straps over the queue block rather than over the whole
core.

Clock tree
~~~~~~~~~~

``scripts/clock_tree_report.py`` reads a final DEF from the ``clk`` port
through the clock buffers and gates to the register and macro clock pins,
and gives each gate's class (macro gate, register gate), the buffers on
each level by what lies under them, the fanout of each class and the
registers that each leaf drives (``make tree-report`` for the compact,
low-power and deep-queue derivatives; ``make tree-report-bad`` shows it
stopping on a DEF without the clock net). On the final layouts of commit
``501737a``:

.. list-table::
   :header-rows: 1

   * - Item
     - Compact
     - Low-power
     - Deep-queue
   * - Clock buffers (all ``BUFx12``)
     - 751
     - 1,245
     - 788
   * - above the gates
     - 176
     - 241
     - 227
   * - below the 112 register gates
     - 575
     - 988
     - 545
   * - below the 16 macro gates
     - (no gates; 16 buffers in front of the macro pins)
     - 16
     - 16
   * - buffers a register gate, mean / largest
     - 5.1 / 8
     - 8.8 / 19
     - 4.9 / 14
   * - buffer levels below a register gate
     - 2
     - 3
     - 4
   * - registers a leaf below a register gate, mean / largest
     - 20.9 / 64
     - 13.1 / 24
     - 22.2 / 64

The low-power derivative's 494 more buffers stand mostly behind the
register gates: 413 more there, the 16 between the macro gates and their
macros, and 65 more above the gates. Both designs are built with the same
settings (``CTS_ARGS`` with ``-max_skew 25 -latency_as_skew``, the same
50 ps macro lead); the tree builder counts one clock net of 13,099 sinks
through the gates and builds each gate's output as a tree of its own, and
with these settings it is unstable between two shapes: trials of the tree step alone on the
low-power derivative's placement gave 1,287 to 1,355 buffers at macro
leads of 10 to 60 ps but 766 at 35 ps and 807 at 0, and the compact's
placement 702 to 1,281. So the cause is the skew bound's interplay with
the placement, not the macro gates. With ``-max_skew 35`` the same trials
gave 724 to 734 on the low-power placement and 735 on the compact's (951
on the 1 GHz grade's, against 734 at 25, which is why the released
designs keep their settings). On the deep-queue derivative's placement the
tree step gave 1,351 buffers and 941 hold buffers at 25 ps and 835 and 791
at 35 ps, with 22.3 against 15.8 ps of setup slack and 27.4 against
24.3 ps of register skew at SS after the post-tree repair (placement
parasitics); the derivative's settings take ``-max_skew 35``.

Spare cells
~~~~~~~~~~~

The compact derivative's set and islands (``compact/flow/spare_set.tcl``,
``spare_cells.tcl``): the islands are placed by the centres of the register
groups that they serve, which the new plan moves with their units.

Result
~~~~~~

Run ``signoff-501737a`` (commit ``501737a``) signed off the layout with
SIGNOFF PASS; its plan is the one that the first layout after the
review, run ``deep-t1``, kept (run record ``runs/deep-t1.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Deep-queue derivative
     - Low-power derivative
   * - Die
     - 321.624 x 216.000 um, 69,470.8 um2 (at most 71,000)
     - 254.232 x 171.180 um, 43,519.4 um2
   * - Utilisation placed / routed
     - 54.41% / 54.76%
     - 63.44% / 64.30%
   * - The band under the queue rows, placed / routed (``make deep-band``)
     - 47.9% / 49.0% (9,297 um2 of rows)
     - (the compact's band, 12,662 um2)
   * - Global route, over capacity
     - 172 tracks; 33 gcells in the band, none by the engine pins, 104 in
       the queue block's seam and halos, 16 at the channels, 7 elsewhere
       (``make deep-congestion``)
     - 183 tracks
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Setup at SS, sign-off
     - +69.7 ps, the arbiters' deficit registers
     - +24.2 ps
   * - Queue reads at SS (flow's extraction, ``make deep-queue-read``)
     - upper row +256.2 to +305.8 ps, lower row +311.0 to +354.4 ps
     -
   * - Hold at SS / TT / FF, sign-off
     - +20.4 / +15.4 / +5.6 ps
     - +21.8 / +14.4 / +7.4 ps
   * - Clock buffers / hold buffers
     - 788 / 932
     - 1,245 / 839
   * - Static drop, VDD / VSS
     - 1.10% / 1.22%
     - 2.09% / 2.13%
   * - Cells (final, spare cells apart)
     - 62,405
     - 61,925

Cells by unit on the final layouts (``scripts/unit_picture.py``, which
names a cell by its register or macro and otherwise by the cells it drives
or that drive it):

.. list-table::
   :header-rows: 1

   * - Unit
     - Deep-queue
     - Low-power
     - Difference
   * - Ingress
     - 1,917
     - 1,788
     - +129
   * - Descriptor queues
     - 11,752
     - 11,203
     - +549
   * - Arbiters
     - 8,877
     - 9,072
     - -195
   * - Chunkers
     - 22,944
     - 22,592
     - +352
   * - TLB
     - 5,128
     - 5,035
     - +93
   * - Completion
     - 10,931
     - 10,922
     - +9
   * - Clock tree
     - 788
     - 1,245
     - -457
   * - Spare cells
     - 730
     - 730
     - 0
   * - Unassigned
     - 68
     - 68
     - 0

The queues' 549 more cells are the 48 pointer bits, their wider counts
and compares, and the buffering of the longer read and write buses over
the taller rows; the tree's 457 fewer are the skew bound (Clock tree).
