Run compact-t1: the compact plan after review, first layout
===========================================================

Plan
  The compact derivative's floorplan after review rows K-1 to K-4
  (KLADNO-CES design review, Compact derivative): the TLB macros as a
  step, both queue rows from x 45.576 um one above the other, the
  semaphore pair back to back with the rows (channel 6.088 um), ten spare
  islands of 57 cells and no flip-flop. Outline 254.232 x 171.180 um
  (43,519.4 um2), core 250.128 x 166.860 um, 59.94% at start.

Run
  ``make compact-layout COMPACT_THREADS=8`` at commit ``60869e6``
  (placement 28 s, tree and global route 42 s, detailed route, final and
  ECO stages 82 s), then a whole ``signoff run`` of that layout.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Placement
       - 63.28% of the core (cells, taps, macros); the band under the queue
         rows 51.8% (6,563 um2 of cells on 12,662 um2 of rows, 72.6% of the
         cell area); the queue channels 45.1% and 48.9%
     * - Placement timing at SS (placement parasitics, ideal clock)
       - no endpoint under 0; the worst classes ``bytes_q`` to
         ``count_ev`` +32.4 ps and ``bytes_q`` to the arbiters'
         ``deficit_q`` +50.7 ps
     * - Global route
       - 204 tracks over capacity on 196 of the grid's edges (156 on M6,
         all but 6 horizontal), 0.2% of the die above 100%; the tightest
         area (165.3, 115.1) to (167.6, 117.4) um, 107% of what detailed
         routing can fill, at queue 2's pin edge in the gap between the
         rows; the others along the pin edges of queues 1 and 2 (x 90 and
         162 um) and in the band under queue 6 (x 131 um, y 50 to 58 um).
         Worst setup slack +18.3 ps. Release 1.0's own global route had
         156 tracks over capacity, 107% at its tightest and 0.3% of the die
         above 100%, and routed clean.
     * - Detailed route
       - 0 violations
     * - Final layout
       - 60,349 cells and 710 spare cells, 64.05% of the core; 669 hold
         buffers; flow setup +24.8 ps, hold +10.1 ps after the delay-cell
         stage
     * - Sign-off
       - SIGNOFF FAIL, 27 checks passed: setup +36.3 ps, hold +5.4 ps, all
         layout and logic checks passed; ``sdc`` failed on the clock's
         target (the design record carried the grade's 1.000 ns) and
         ``power`` and ``ir`` on a workload run at 1 ns; ``record`` had no
         row yet. 1,472 s; the machine's peak memory in use 27.7 GB, shared
         with a partial sign-off run of another trial

  The design record of the derivative then took release 1.0's clock and
  flow constraints (commit ``e70e2c5``): ``signoff run ... --only
  sdc,power,ir`` on the same layout passed, 93.9 mW (estimate) and a
  static drop of 2.80% (19.6 mV) against 3%.

Picture
  ``runs/compact-t1.png`` (``make compact-trial-picture TRIAL=t1``): the
  placed cells by unit. The TLB logic fills the pocket and the room east of
  ``u_tlb_ram[0]``, the fault queue stands above it by the fault pins, the
  arbiters west and the chunkers along the whole band, the retirement and
  completion queues east.

Decision
  The plan stands. The next layout adds the spare flip-flops that sign-off
  was found to accept (run ``compact-t2``).
