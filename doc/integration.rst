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
sources the sign-off helper ``/opt/signoff/sdc.tcl`` after its clock, case
analysis, drivers and loads, and gives every port delay the clock words of
``at_mean_arrival clk``. Before the clock tree is built these are
``-clock clk``. Once the Tcl variable ``::clock_tree_built`` is 1, they add
the clock pin of the register nearest the mean arrival as
``-reference_pin``. The layout flow therefore sets ``::clock_tree_built 1``
and sources the ``func`` file again between clock tree synthesis and timing
repair.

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
   * - ``kladno_ces_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session with its corner alone, from
       the ``func`` constraints without their driving cells
   * - ``kladno_ces.v``
     - Final netlist, with the scan chains
   * - ``kladno_ces_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of each corner; ASAP7 has one set of extraction rules, so
       the three differ only in their headers
   * - ``kladno_ces_func.sdc``, ``kladno_ces_shift.sdc``
     - Constraints of both modes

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
