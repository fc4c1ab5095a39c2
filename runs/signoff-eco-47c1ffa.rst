Run signoff-eco-47c1ffa: the write-permission ECO on the signed-off database
==========================================================================

Run
  A clean clone of commit ``47c1ffa``: ``make eco eco-layout
  FLOW_THREADS=8`` rebuilt the frozen design (final DEF equal to run
  ``signoff-744edb4``'s byte for byte) and ran the ECO on its database, then
  ``signoff run signoff/kladno_ces_eco.toml -j 8 --record``, 21 minutes. The
  ECO's final DEF equals the one built in the project's own build folder.

The change
  ``eco/rtl.patch`` changes ``ces_tlb.sv`` and ``ces_pkg.sv``: 29 lines added
  and 5 removed, of which 23 and 5 are code. ``eco/tb.patch`` adds 591
  lines to the bench. The ECO found 541 endpoints whose function changed
  (no new or removed register): the TLB's result and fault registers and
  the completion unit's fault queue and instance states, which read the
  fault valid. It mended them with 65 rewirings.

  .. list-table::
     :header-rows: 1

     * - Instances
       - Count
     * - Added (106 patch logic, 7 hold, 4 load buffers)
       - 117
     * - Removed
       - 78
     * - Resized
       - 2
     * - Moved
       - 0
     * - Changed, of the frozen design's 61,212
       - 197 (0.32%, goal under 1,224)

  Patch, placement, routing and fill took 4 s, the frozen flow's repair
  round 12 s, the final report 5 s and the GDS 10 s (``make eco-report``).
  The router left no violation; 511 nets were routed again.

Before and after
  .. list-table::
     :header-rows: 1

     * - Figure
       - Frozen, run signoff-744edb4
       - ECO, this run
     * - TLB result register, setup at SS, sign-off (ps)
       - 244.1 (``lookup_ppn_q``; ``lookup_hit_q`` 353.0, ``lookup_write_ok_q`` 343.8)
       - 140.7 (``lookup_write_ok_q``; ``lookup_hit_q`` 195.8, ``lookup_ppn_q`` 213.7)
     * - TLB lookup, setup at SS, flow's extraction (ps)
       - 329.6
       - 194.2
     * - Setup, ``func`` at SS (ps)
       - 21.0
       - 22.8
     * - Hold at SS / TT / FF (ps)
       - 20.9 / 14.7 / 8.3
       - 20.8 / 14.6 / 8.4
     * - Setup, ``shift`` at SS (ns)
       - 6.369
       - 6.372
     * - Power in the workload window (mW)
       - 93.7
       - 93.9
     * - Static IR drop
       - 1.78%
       - 1.78%
     * - Coverage, lines and branches
       - 99.7%, 99.7%
       - 99.7%, 99.7%
     * - Mutants, all and control
       - 28/30, 19/20
       - 28/30, 20/20

  The check costs the TLB's one-cycle path about 100 ps at SS and leaves
  140.7 ps, above the 60 ps that the specification reserves for it. The
  refill's stored write permission, a survivor of the frozen design's
  draw, is caught by the ECO's bench.

Verdict
  .. code-block:: text

     PASS  frozen       5 of 5 items passed, 179 s
     PASS  slack        36 of 36 items passed, 181 s
     PASS  rtl          6 of 6 items passed, 642 s
     PASS  equiv        6 of 6 items passed, 840 s
     PASS  mutants      2 of 2 items passed, 1195 s
     PASS  goals        7 of 7 items passed, 0 s
     N/A   record       22 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not checked
  The equivalence tool of ``tools/`` gave no answer on the ECO's final
  netlist against the changed RTL within 38 minutes, so only sign-off's
  ``equiv`` and ``rtl`` checks stand for it; the synthesized netlist of the
  changed RTL was proved against it. The ECO adds no flip-flop, so the scan
  chains are the frozen design's; ``make own-checks`` flushed all 64 of
  them through the ECO's final netlist.

Release run
  In the same clone, after the record was committed (commit ``53e43dc``):
  ``signoff run signoff/kladno_ces_eco.toml --release -j 8``, 21 minutes,
  without ``--record``.

  .. code-block:: text

     PASS  mutants      2 of 2 items passed, 1232 s
     PASS  goals        7 of 7 items passed, 0 s
     PASS  record       24 of 24 items passed, 0 s
     SIGNOFF PASS kladno_ces_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The hand-off views of this layout (``make views``) passed
  ``make views-check`` within 1.7 ps of this run's slack in both modes at
  SS, TT and FF, and ``make own-checks`` flushed all 64 chains of both final
  netlists and passed the four-state check on both designs.
