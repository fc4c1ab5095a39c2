Runs frozen-t1 and frozen-t2: the frozen design laid out anew with the readies' clear
======================================================================================

Change
  The frozen design's RTL takes the readies' clear: ``ces_ingress`` clears
  ``ing_ready`` and ``ing_cfg_ready`` also while the first reset register
  holds ``rst_n`` low (``rst_next``), so both are 0 from the first cycle in
  which the logic is in reset (KLADNO-CES interface, Reset). The frozen
  design is laid out anew from that RTL by its flow; the ECO then takes
  revision B's write check alone on the new routed database.

Run
  On commit ``bbb75c2`` with the change of the commit that adds this record
  (not yet committed): ``make eco THREADS=8`` (frozen-t1, the flow's
  settings unchanged), then the same placement copied to
  ``build/flow_t35`` and its tree, route and ECO round made again with a
  skew bound of 35 ps in ``CTS_ARGS`` (frozen-t2). ``make eco-report`` on
  the ECO of frozen-t1. Figures are the flow's (extraction at SS for setup,
  at FF for hold) and ``scripts/floorplan_figures.py`` on the final DEF.

Result
  Synthesis: 52,274 cells (13,083 registers), the clock met at the
  estimate with 3 ps to spare, against release 1.0's 52,376.

  .. list-table::
     :header-rows: 1

     * - Figure
       - Release 1.0 (``signoff-744edb4``)
       - frozen-t1, skew bound 25 ps
       - frozen-t2, skew bound 35 ps
     * - Clock buffers
       - 798
       - 1,330
       - 718
     * - Hold buffers inserted after the tree
       - not read
       - 3,054
       - 1,834
     * - Hold buffers in the final netlist
       - 2,101
       - 3,275
       - 2,087
     * - Cells in the final netlist
       - 61,198
       - 63,337
       - 61,327
     * - SLVT share
       - 4.1%
       - 5.5%
       - 4.6%
     * - Global route, congestion total (gcells over capacity)
       - not read
       - 120
       - 137
     * - Setup WNS at SS after the ECO round
       - +21.0 (sign-off)
       - +18.1
       - +33.4
     * - Hold WNS after the ECO round
       - +8.3 at FF (sign-off)
       - +10.1
       - +10.0
     * - Detailed route violations after the ECO round
       - 0
       - 0
       - 0

  With the bound of 25 ps the tree builder took the other of the two
  shapes that it was seen to flip between on the derivatives' placements
  (KLADNO-CES floorplan, Deep-queue derivative, Clock tree): 532 more
  clock buffers than release 1.0's tree on a placement that differs only
  in the nine ready registers' clear, and 1,174 more hold buffers behind
  them. The frozen design takes 35 ps (``flow/config.mk``); the grade,
  which reads the same file, sets the bound of 25 ps again, so its
  released layout is built as before.

  The ECO of frozen-t1 changed 36 instances (23 added, 11 removed, 2
  resized, none moved), 0.06% of 63,351; the patched layout matched the
  changed netlist on 49,152 other patterns.

  Both runs leave one short on M5 among cells that the router does not
  count (DRT-9916); sign-off's DRC reads the final layout.
