Run compact-t4: M5 straps at half the pitch, and the lowest rail of the strip
============================================================================

Change
  The core's M5 straps at 2.7 um, half release 1.0's pitch, with the M8
  offset of run ``compact-t3`` (commit ``7f1b542``).

Run
  ``make compact-layout`` at ``7f1b542`` (4 threads), then ``signoff run
  signoff/kladno_ces_compact.toml --record`` through
  ``scripts/signoff_lanes.sh`` (one lane, 7 threads), beside the release
  run of the four released designs.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Global route
       - 253 tracks over capacity on 251 edges, 0.1% of the die above 100%,
         tightest (164.2, 116.3) to (166.4, 118.6) um at 108%: the denser
         via stacks take tracks on M3 and M4
     * - Detailed route
       - 0 violations
     * - Sign-off
       - ``ir`` failed again: 4.10% on VDD (28.7 mV) at ``_059973_``
         (130.5, 166.6) um; ``power`` passed

Diagnosis
  The drop of the cells between x 110 and 150 um by row: 22.6 to 28.7 mV on
  the strip's lowest row (y 166.59 um), 1.3 to 2.9 mV on the next row up
  and about 1 mV on the rows above. Only the lowest rail of the strip, at
  the edge of the queue macros' halo, was fed badly: the core grid's straps
  stop at the macro grid's outline, the macro and its halo, which equals
  the rows' halo (2.5 um), so no via stack from M2 to M5 reached that rail,
  and it took its supply along 18 nm of M1 and M2 from the strip's ends.
  The strip's cells there are large inverters (INVx13, CKINVDCx16, about
  11 uW each in the workload) that drive the write data to all eight
  queue macros. Neither the M8 pair over the strip (``compact-t3``) nor the
  denser M5 straps reached that rail.

Fix
  ``compact/flow/pdn.tcl`` (commit ``7469017``): release 1.0's straps again
  (M5 at 5.4 um, M8 offset 2.0 um), and the macro grid's halo at 1.5 um
  (``COMPACT_MACRO_GRID_HALO``), 1 um inside the rows' halo, so that the
  core's straps reach the lowest rail above each macro. The floorplan's
  DEF then has a via stack on the strip's lowest rail every 5.4 um (4 in
  x 120 to 140 um at y 166.59 um), which release 1.0's halo left out. Run
  ``signoff-compact-7469017`` gives the result.
