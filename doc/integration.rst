KLADNO-CES integration notes
============================

Constraints
-----------

There is one SDC file for each mode, each complete in itself. Times are in
ps and loads in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1
   :widths: 12 36 14 38

   * - Mode
     - File
     - ``clk``
     - ``scan_en``
   * - ``func``
     - ``constraints/kladno_ces_func.sdc``
     - 1176 ps
     - ``set_case_analysis 0``: operation and scan capture
   * - ``shift``
     - ``constraints/kladno_ces_shift.sdc``
     - 10000 ps
     - ``set_case_analysis 1``: scan shift, every clock gate open

Synthesis and the layout flow read the ``func`` file; sign-off times both.
Both modes hold the same margins, from the KLADNO-CES specification
(Timing plan):

- clock uncertainty of 35 ps for setup and 8 ps for hold;
- derates of 0.95 early and 1.05 late on the delays of all cells and nets;
- derates of 0.90 and 1.10 on the delays of the SRAM macros, whose single
  Liberty view stands for every corner;
- every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``;
- every output drives 4 fF.

The port budgets are the time that the outside takes, given as
``-max``; ``-min`` is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Edge
     - ``func``
     - ``shift``
   * - ``ing_*``
     - north
     - 530 ps
     - 3000 ps
   * - ``sem_*``, ``flt_*``
     - north
     - 590 ps
     - 3000 ps
   * - ``eng_*``
     - south
     - 470 ps
     - 3000 ps
   * - ``mmu_*``
     - west
     - 765 ps
     - 3000 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - 470 ps
     - 3000 ps

The budgets count from the mean clock arrival at the registers. Each file
sources the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) after its clock, case
analysis, drivers and loads, and gives every port delay the clock words of
``at_mean_arrival clk``. Before the clock tree is built these are
``-clock clk``. Once the Tcl variable ``::clock_tree_built`` is 1, they add
the clock pin of the register nearest the mean arrival as
``-reference_pin``. The layout flow therefore sets ``::clock_tree_built 1``
and sources the ``func`` file again between clock tree synthesis and timing
repair. These files need the sign-off procedures and the layout, so they stay in the
project. A parent reads the plain files of the hand-off views instead.

There is no exception beyond the case analysis on ``scan_en``: no false or
multicycle path, no maximum delay and no clock group. The KLADNO-CES
specification (Clocking, reset and modes) gives one clock and no
asynchronous input, and ``rst_n`` is registered twice at the east edge and
timed as data.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``kladno_ces.gds``
     - Layout, with the macros as the kit's abstracts
   * - ``kladno_ces.lef``
     - Abstract: outline, pins and blockages
   * - ``kladno_ces.v``
     - Final netlist, with the scan chains
   * - ``kladno_ces_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of each corner, extracted from the final DEF as sign-off
       extracts them. ASAP7 has one set of extraction rules, so the three
       differ only in their headers
   * - ``kladno_ces_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with its corner alone, from
       that corner's ``func`` constraints without their driving cells
   * - ``kladno_ces_func_SS.sdc`` and so on, one for each mode and corner
     - Constraints in plain SDC, with the port delays as numbers at the
       ``clk`` pin

``flow/views_sdc.tcl`` writes the SPEF and the SDC of one corner in one
session on the final DEF. It measures the mean clock arrival at the
registers, then replays each mode's file of ``constraints/`` with the
variables and queries written out and every ``at_mean_arrival`` port delay
turned into a number. Each file names the script, the source file and the
DEF in its header, and needs no other file. Every other line of the mode's
file carries over as it stands.

``make views-check`` reads each SDC file in a plain OpenSTA session with the
netlist, the SPEF of its corner and the kit's Liberty of that corner alone.
It fails on an error or a warning while the file is read (a name that
matches nothing among them), when the worst setup or hold slack at the
registers or at the outputs differs from the last sign-off run's by more
than 3 ps, and when more endpoints are unconstrained or more register clock
pins have no clock than at sign-off. With the ``func`` files it also reads
the corner's Liberty model and checks that it has a pin for every port.
``make views-check-bad`` runs it on three inputs that must fail: the
``func`` file of ``constraints/``, which sources the sign-off procedures, a
plain file with one port name misspelt, and the FF file timed at SS. On the
views of the ECO's layout of run ``signoff-65fe76c`` each of the four worst
slacks agreed with sign-off's within 1.4 ps, in both modes at every corner,
and no endpoint was left unconstrained; on the frozen design's views
(``make views-frozen``) within 1.8 ps; each bad case failed on the ECO's
views. The views of the grade, revision C and the three derivatives were
written and checked on the clone of runs ``signoff-501737a`` and
``signoff-59b2f4c``: in each of those five folders the six SDC files load
and agree with that run's sign-off within the 3 ps bound. The closer
figures given below for those designs are those of their earlier runs,
named there.

In OpenSTA the kit's ICG cells pass no rising clock edge while their ``SE``
is held at 1, so with the kit's Liberty as it stands the ``shift`` mode
leaves the registers behind clock gates untimed (13,272 unconstrained
endpoints at SS). Sign-off reads the ICG cells without the condition
(``when``) on their clock arc, and the check does the same for the
``shift`` files, from a copy of the kit's sequential Liberty in its build
folder. A parent that times scan shift in OpenSTA must do the same.

Port budgets at the pins
------------------------

The outside of the block takes the budget of each port, counted from the
mean clock arrival at the registers. At the ``clk`` pin an input delay is
the budget plus that arrival and an output delay the budget less it. With
5% on-chip variation the arrival has an early and a late value, and sign-off
takes the late one for ``-max`` and the early one for ``-min``, as the
hand-off SDC files do. The arrivals below are those of the ECO's signed-off
layout (run ``signoff-65fe76c``, as ``make views`` wrote them into the
hand-off SDC headers), which the block is handed over as, and ``make
views`` measures them again on a new one.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10

   * - Mean register arrival (ps)
     - SS
     - TT
     - FF
   * - Mean
     - 348.2
     - 260.6
     - 211.1
   * - Early
     - 323.1
     - 242.3
     - 196.7
   * - Late
     - 373.2
     - 278.8
     - 225.5

.. list-table::
   :header-rows: 1
   :widths: 26 14 10 10 10 10 10 10

   * - Ports
     - Budget
     - Input SS
     - Input TT
     - Input FF
     - Output SS
     - Output TT
     - Output FF
   * - ``ing_*``
     - 530
     - 903.2
     - 808.8
     - 755.5
     - 156.8
     - 251.2
     - 304.5
   * - ``eng_*``
     - 470
     - 843.2
     - 748.8
     - 695.5
     - 96.8
     - 191.2
     - 244.5
   * - ``mmu_*``
     - 765
     - 1138.2
     - 1043.8
     - 990.5
     - 391.8
     - 486.2
     - 539.5
   * - ``sem_*``, ``flt_*``
     - 590
     - 963.2
     - 868.8
     - 815.5
     - 216.8
     - 311.2
     - 364.5
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 470
     - 843.2
     - 748.8
     - 695.5
     - 96.8
     - 191.2
     - 244.5

The budgets and delays are ``-max`` in ps in the ``func`` mode. ``-min`` is
0 against the mean arrival on every port, so at the ``clk`` pin an input's
``-min`` is the early arrival of its corner and an output's ``-min`` is that
arrival negated. In the ``shift`` mode every port has 3000 ps against the
mean arrival.

A parent must supply the following.

- ``clk`` at 1176 ps in operation and 10000 ps in scan shift, with no
  source latency counted at the pin. The block was closed with 35 ps of
  setup and 8 ps of hold uncertainty and a ``BUFx4_ASAP7_75t_R`` driving the
  pin, so the slew at ``clk`` must not exceed that of this buffer on the
  pin's load (29 ps at SS). The clock tree inside the block is in the
  timing models. A parent tree that clocks the registers beside the block
  at the mean arrival of the table meets the budgets as stated. Otherwise
  the difference is taken from the budgets.
- A driver no weaker than ``BUFx4_ASAP7_75t_R`` on every input, and at most
  4 fF on every output.
- ``rst_n`` from a register on ``clk``, within the east budget. It is
  synchronous and is timed as data.
- ``scan_en`` held at 0 in operation and at 1 in scan shift. Both modes hold
  it by case analysis, so its change between shift and capture is not
  timed, and the tester must let it settle before the next edge.
- Timing at each corner with that corner's files: the netlist with
  ``kladno_ces_CORNER.spef``, the kit's Liberty of the corner and
  ``kladno_ces_MODE_CORNER.sdc`` to time the block alone, or
  ``kladno_ces_CORNER.lib`` at the parent. Setup is closed at SS, and hold at
  SS, TT and FF.

Integration
-----------

- ``clk`` enters on the east edge and drives one tree inside the block. The
  block has no other clock, and a parent that balances its own tree against
  the block's should take the insertion delay from the timing models.
- ``rst_n`` is synchronous and is registered twice at the east edge. The
  copy engines and the MMU's far end must share it, since the block answers
  nothing that was issued before a reset.
- The ports are registered at the block's edge, with the ready inputs
  driving their own port registers' load enables. The outside budgets of the
  table above are those that the block was closed against.
- Signals use M1 to M7. M8 and M9 carry the power mesh, whose M9 straps are
  the block's supply pins.
- In scan shift, ``scan_en`` is 1 and the 64 chains run from ``scan_in[k]``
  to ``scan_out[k]``. Each scan flip-flop has only an inverted output, so a
  chain inverts its data once for each flip-flop and for each inverter that
  repair placed on it; ``make scan-flush`` traces both.
- The chains hold 204 or 205 flip-flops each (13,083 in all) and are the
  same in the frozen design and the ECO, which adds no flip-flop. Their
  order is in ``build/flow/reports/asap7/kladno_ces/base/scan_chains.txt``,
  which ``make scan-flush`` reads.

The 1 GHz grade
---------------

The grade is a drop-in for the same chip floorplan: the same die, pin
shapes, pin order, supply pins and scan chains' ports as revision B. Its
``func`` mode is ``grade_1ghz/constraints/kladno_ces_1ghz_func.sdc`` (clk
1000 ps); its ``shift`` mode is the frozen design's file. Its outside
budgets, counted from the mean clock arrival as above:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside, ``func``
   * - ``ing_*``
     - 451 ps
   * - ``eng_*``
     - 400 ps
   * - ``sem_*``, ``flt_*``
     - 502 ps
   * - ``mmu_*``
     - 765 ps
   * - ``clk``, ``rst_n``, scan
     - 400 ps

The MMU port's 765 ps leave 235 ps inside, and the grade's tightest paths
are its input pin registers, whose setup at SS and hold at FF are both
within about 10 ps of their limits. A parent must hold the MMU inputs to
765 ps at most and to a minimum delay of 0 ps, both from the block's mean
clock arrival, as sign-off timed them. The request handshake differs from
revision B's: ``mmu_req_valid`` is low for at least one cycle after each
request transfer (KLADNO-CES interface, The 1 GHz grade).

The MMU input pin registers (``u_tlb.rsp_pin_q``, ``u_tlb.rsp_pin_valid_q``
and ``u_tlb.req_ready_pin_q``) are clocked on a branch of their own: a
BUFx8 fed from a leaf net of the tree about 121 um away, 37 ps ahead of the
registers' mean arrival at SS and 14 ps at FF (KLADNO-CES floorplan, MMU
input pin registers). Their window is +7.5 ps of setup at SS and +1.9 ps of
hold at FF in the grade's sign-off, and +5.4 and +1.8 ps in revision C's. The
branch is part of the block's clock tree and its lead is in the views'
Liberty models, so a parent keeps the window only if it keeps what the
block was signed off against: the clock at ``clk`` with the SDC's 35 ps
setup and 8 ps hold uncertainty and no more insertion skew between the
block's ``clk`` pin and the MMU fabric's clock than the budgets allow; the
MMU inputs driven at most 765 ps and at least 0 ps after the block's mean
clock arrival, as the views' SDC states them, with a driver no weaker than
BUFx4; and no change inside the block. Hold at FF has 2 ps to spare, so a
parent whose MMU fabric launches its responses earlier than the mean
arrival, or reaches the pins through less than the modelled wire, must add
its own delay on those inputs.

``make views`` also writes the grade's views into
``build/views/grade_1ghz``, under the same names and by the same scripts as
the ECO's, and ``make views-check`` checks them against the grade's last
sign-off run. On the grade's views (run ``signoff-grade-7422def``) each of
the four worst slacks agreed with sign-off's within 2.0 ps, in both modes
at every corner, with no endpoint unconstrained.

Revision C
----------

Revision C is the 1 GHz grade with the read-permission check, changed in
metal only: the die, pin shapes, pin order, supply pins, scan ports and
chains, placement and every cell are the grade's, and its SDC files and
budgets are the grade's. A parent that holds the grade can take revision C's
GDS, LEF, netlist and views in its place; only the wiring of 60 nets on M2
to M7 and the function differ. Its fault port adds code 4 (KLADNO-CES
interface, Semaphore write and fault report). ``make views`` writes its
views into ``build/views/revc`` by the same scripts, and ``make
views-check`` checks them against revision C's last sign-off run. On
revision C's views (run ``signoff-revc-7ebeb11``) each of the four worst
slacks agreed with sign-off's within 2.5 ps (setup at SS, 7.1 against
9.5 ps), in both modes at every corner, with no endpoint unconstrained.

The compact derivative
----------------------

The compact derivative is revision C's function at 850 MHz for a chip
floorplan that gives the block 12% less area: a die of 254.232 by
171.180 um (43,519.4 um2) against release 1.0's 272.214 by 183.060 um. Its
constraint files are release 1.0's, unchanged, with release 1.0's budgets
above. Its pins keep release 1.0's edges, layers and order on every edge,
spread over the shorter edges: a parent that routes to release 1.0's pin
order can keep it, but the pin positions differ (the south slices are
26.1 um wide instead of 31.1 um and start 43.0 um from the west edge; the
MMU pins are centred at y 42.2 um on the west edge). Its fault
port reports code 4 as revision C's does. Its spare cells include two
flip-flops an island with their clocks tied low; a change that uses one
connects it to a nearby leaf net of the tree.

``make views`` writes the derivative's views into ``build/views/compact``
by the same scripts, and ``make views-check`` checks them against the
derivative's last sign-off run. On its views (run
``signoff-compact-7469017``) each of the four worst slacks agreed with
sign-off's within 0.8 ps, in both modes at every corner, with no endpoint
unconstrained; the 20 spare flip-flops' clock pins, tied low, are the only
unclocked register pins.

The low-power derivative
------------------------

The low-power derivative is a drop-in for the compact derivative's slot:
the same die, core, pin shapes, pin order and constraint files, and the
same function and cycle behaviour at the ports. What differs inside is a
clock gate in front of each macro clock pin (KLADNO-CES specification, The
low-power derivative), so that a parent sees the same interface and about
27 mW less power on the drawn workload. The gates' test enable is
``scan_en``: in scan shift every macro is clocked, as in the compact
derivative. A parent that runs its own power analysis of the block should
take the macros' power from its own memory views, since the saving here
rests on the abstract views' energy at every clock edge.

``make views`` writes the derivative's views into ``build/views/lp`` by
the same scripts, and ``make views-check`` checks them against the
derivative's last sign-off run. On its views, checked against run
``lp-t1``'s sign-off (the same final DEF as run ``signoff-lp-4899bf4``),
each of the four worst slacks agreed with sign-off's within 0.3 ps, in
both modes at every corner, with no endpoint unconstrained; the 20 spare
flip-flops' clock pins, tied low, are again the only unclocked register
pins.

The deep-queue derivative
-------------------------

The deep-queue derivative has release 1.0's ports, pin edges and pin
order in an outline of its own: die 321.624 x 216.000 um (69,470.8 um2),
core 317.520 x 211.680 um, spread over the longer edges (KLADNO-CES
floorplan, Deep-queue derivative, Pins). Its function at the ports is the
low-power derivative's but for the queue depth: ``ing_ready[i]`` stays
high until 256 descriptors of instance ``i`` are accepted and not retired
(KLADNO-CES interface, Ingress). A host that offers a descriptor only in a
cycle after it has seen ``ing_ready`` high may wait for a retirement
before the 256th moves, since the bit can be low for single cycles while
one place is left; a host that offers in every cycle moves all 256. Its
constraints are the released 850 MHz files with the queue macro's name in
their list of single-view macros, generated by ``make deep-source`` into
``build/deep/constraints``. The MMU pins stand on M6 between the two TLB
macros at the west edge's two ends, as in release 1.0; the MMU window of
the compact derivative holds (port budget 765 ps, no clock branch for the
MMU pin registers).

Its fixed macro power estimates are 91 mW (72 mW in the eight queue
macros), which a parent's power grid must carry over the queue block:
the block's own static drop with the drawn workload is 1.35% on VDD and
1.12% on VSS, fed from its M9 straps (run ``signoff-deep-2a43043``).

``make views`` writes the derivative's views into ``build/views/deep``
by the same scripts, one corner a session, and ``make views-check``
checks them against the derivative's last sign-off run. On its views,
written and checked on the clean clone of run ``signoff-deep-2a43043``
against that run, each of the four worst slacks agreed with sign-off's
within 0.9 ps, in both modes at every corner, with no endpoint
unconstrained and no register clock pin without a clock.

Estimates
---------

The SRAM macros have a typical timing view only, which stands for every
corner with 10% derates, and their power is the requirements' estimate
(3 mW for each 64x256 and 256x64 macro, 5 mW for each 256x128, 1.5 mW
for each 128x64 and 9 mW for each 256x256 of the deep-queue derivative). So these figures of the views and the run records are
estimates: every path into or out of a macro in the Liberty models and the
slack reports, the power of the workload (of which about 81.4 mW is the
macros'), and the static IR drop. The abstract LEF and GDS take the macros
as the kit's abstracts, so the DRC and LVS of sign-off read only their pins.
