Run grade-t1: scan chains regrouped by clock leaf, spare-cell islands
=====================================================================

Cause
  Run ``grade-r01`` carried 3,379 hold buffers, 2,653 of whose chains end
  at a scan input, and 2,612 of those scan links joined flip-flops on two
  clock leaf nets. The chains are cut by location after global placement,
  before the tree exists.

Fix
  After the tree, ``grade_1ghz/flow/scan_restitch.tcl`` keeps each chain's
  members, first and last flip-flop, groups the rest by clock leaf net and
  orders the groups from the latest clock arrival to the earliest, so that
  no link between groups launches early. Spare-cell islands
  (``grade_1ghz/flow/spare_cells.tcl``) are placed after global placement.

Run
  The grade's flow of commit ``9d3f73a`` (RTL of ``95232a3``), 6 threads,
  in a trial folder, then ``signoff run ... --only slack,electrical``.

  .. list-table::
     :header-rows: 1

     * - Figure
       - ``grade-r01``
       - This run
     * - Scan links between two leaf nets
       - 7,048 (before the tree's hold repair)
       - 1,455
     * - Hold buffers in the final database
       - 3,379
       - 795
     * - Their chains ending at scan inputs / D pins
       - 2,653 / 356
       - 161 / 363
     * - Cells (spare cells apart)
       - not measured
       - 60,863 (+318)
     * - Sign-off setup WNS at SS (ps)
       - +3.1
       - +3.2
     * - Sign-off hold WNS at TT / FF (ps)
       - -10.8 / -15.5
       - -3.8 / -9.1

  The hold buffers on scan links fell by 94%; the D-pin chains, whose cause
  is the data paths themselves, stayed. The hold misses left are all on the
  MMU response pin registers, as review row G-1 foresaw: 48 endpoints at
  FF.
