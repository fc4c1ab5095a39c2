Run compact-t3: M8 straps over the north strip
==============================================

Change
  ``compact/flow/pdn.tcl`` (commit ``d1c11ed``): release 1.0's grid with the
  M8 mesh's offset moved from 2.0 to 11.84 um, so that its top pair of
  straps lies over the north strip (VSS at y 165.2 um, VDD at 167.8 um),
  after run ``compact-t2`` read 3.81% of drop in the middle of the strip.

Run
  ``make compact-layout`` at ``d1c11ed`` (4 threads), then ``signoff run
  signoff/kladno_ces_compact.toml --record`` through
  ``scripts/signoff_lanes.sh`` (one lane, 8 threads).

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Global route
       - 136 tracks over capacity on 134 edges, 0.1% of the die above 100%,
         tightest (165.3, 116.3) to (167.6, 118.6) um at 111%
     * - Detailed route
       - 0 violations
     * - Final layout
       - flow setup +57.3 ps, hold +10.1 ps after the delay-cell stage
     * - Sign-off
       - SIGNOFF FAIL, 29 checks passed, ``ir`` failed: 4.51% on VDD
         (31.6 mV) at ``rebuffer7767`` (127.4, 166.6) um, again in the
         middle of the north strip; elsewhere under 1.6%. 1,401 s; the
         run's own peak memory 18.9 GB

Diagnosis
  The solver's branch currents around the worst point show the M8 pair
  feeding the strip as intended, and the drop sitting below M5: each of the
  strip's VDD rails takes up to 0.13 mA through a via stack from M2 to M5,
  one cut at each level (17.2, 17.2 and 11.8 ohm in sign-off's rules), at
  every M5 strap, 5.4 um apart, and then along up to 2.7 um of 18 nm M1
  and M2 rail. The strip's cells (the write data register and the buffers
  that drive the write data over 160 um to all eight queue macros, with the
  repair buffers the flow adds on those nets) draw more current per row
  length than any other rows of the block, and their number in the strip
  varies from one placement to the next (2.80%, 3.81% and 4.51% in runs
  ``compact-t1`` to ``compact-t3``).

Fix
  The core's M5 straps at 2.7 um, half release 1.0's pitch (commit
  ``7f1b542``): twice the stacks on every rail, and half the rail's run to
  the nearest. The M8 offset stays. Run ``signoff-compact-7f1b542`` gives
  the result.
