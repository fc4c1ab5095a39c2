Run compact-t2: spare flip-flops, and the drop over the north strip
===================================================================

Change
  Two spare flip-flops in each of the ten islands (DFFHQNx1, clock and data
  tied low; commit ``68aed69``), after a trial of sign-off's structure,
  equivalence, RTL, crossing, placement, grid, routing and timing checks
  accepted such a register with no entry (KLADNO-CES floorplan, Compact
  derivative, Spare cells). The spare set's area rose from 71.0 to
  76.8 um2; the derived outline stayed the same. The layout was rebuilt at
  the flow's default thread count (4), as ``make signoff`` builds it.

Run
  ``make compact-layout`` at ``68aed69``, then ``signoff run
  signoff/kladno_ces_compact.toml --record`` through
  ``scripts/signoff_lanes.sh`` (one lane, 8 threads).

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Placement
       - 63.32% of the core; the band 51.9% (72.7% of the cell area), the
         channels 44.9% and 48.7%; placement timing at SS: worst class
         ``read_ptr_q`` to ``load_tag_q`` +31.9 ps
     * - Global route
       - 141 tracks over capacity on 139 edges (102 on M6), 0.1% of the die
         above 100%, tightest (165.3, 116.3) to (167.6, 118.6) um at 108%,
         at queue 2's pin edge between the rows; worst setup slack +18.6 ps
     * - Detailed route
       - 0 violations
     * - Final layout
       - 61,183 cells and 730 spare cells (20 flip-flops), 64.19% of the
         core, band 53.7%; 1,013 hold buffers; SLVT 6.1% of the cells
     * - Sign-off
       - SIGNOFF FAIL, 29 checks passed, ``ir`` failed: static drop on VDD
         3.81% (26.7 mV, limit 3%) at ``rebuffer10538`` (130.9, 166.6) um;
         setup +60.8 ps, hold +6.1 ps, power 94.1 mW (estimate). 1,745 s;
         the run's own peak memory 18.8 GB, the machine's 25.9 GB

Diagnosis
  The drop map in 20 x 10 um bins has its maximum, 14.7 to 26.7 mV, only in
  the top row of bins (y 160 to 169 um) from x 80 to 160 um: the north strip
  above the queue macros, which holds the ingress pin registers, the write
  data register and the buffers that drive the write data to all eight
  queue macros. Everywhere else the drop stays under 10 mV (1.4%). The M8
  mesh's top VDD strap stood at y 157.96 um, over the upper queue row; the
  strip's rails reached it through about 10 um of each M7 strap and the M6
  strap at y 167.6 um. Run ``compact-t1`` read 2.80% with fewer repair
  buffers in the strip.

Fix
  ``compact/flow/pdn.tcl`` (commit ``d1c11ed``): release 1.0's grid with the
  M8 mesh's offset moved from 2.0 to 11.84 um, so that the top pair of M8
  straps lies over the strip (VSS at 165.2 um, VDD at 167.8 um); pitch and
  widths unchanged. Run ``signoff-compact-d1c11ed`` gives the result.

Picture
  ``runs/compact-t2.png`` (``make compact-trial-picture TRIAL=t2``), the
  placed cells by unit.
