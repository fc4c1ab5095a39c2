Run signoff-744edb4: whole sign-off of the frozen design, recorded
=================================================================

Run
  A clean clone of commit ``744edb4`` (RTL of the freeze, ``b1eb6e7``; flow
  with the 10 ps hold margin; the drawn workload and the mutant cases in
  the bench): ``make eco FLOW_THREADS=8``, then
  ``signoff run signoff/kladno_ces.toml -j 8 --record``, 21 minutes. The
  final DEF equals that of run ``layout-eba1357`` byte for byte.

Verdict
  .. code-block:: text

     PASS  slack        36 of 36 items passed, 161 s
     PASS  bench        14 of 14 items passed, 828 s
     PASS  gatesim      22 of 22 items passed, 912 s
     PASS  power        3 of 3 items passed, 996 s
     PASS  drc          3 of 3 items passed, 1063 s
     PASS  ir           2 of 2 items passed, 1094 s
     PASS  mutants      2 of 2 items passed, 1136 s
     PASS  goals        6 of 6 items passed, 0 s
     N/A   record       21 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
  .. list-table::
     :header-rows: 1

     * - Figure
       - Run signoff-b1eb6e7
       - This run
     * - Setup slack, ``func`` at SS (ps)
       - 31.5
       - 21.0
     * - Hold slack at SS / TT / FF (ps)
       - 17.6 / 10.7 / 4.4
       - 20.9 / 14.7 / 8.3
     * - Setup slack, ``shift`` at SS (ns)
       - 6.37
       - 6.37
     * - Cells placed (final netlist)
       - 60,452
       - 61,198
     * - Utilisation
       - 55.8%
       - 55.9%
     * - Die area (goal 49,831 to 49,832 um2)
       - 49,831.5 um2
       - 49,831.5 um2
     * - Cycles a chunk, share error
       - 2.000, 0.000% (aligned)
       - 2.000, 0.687% (drawn, seed 1)
     * - Queue head to chunk, completion to semaphore (cycles)
       - 8, 5
       - 8, 5
     * - Power in the workload window, of which macros (mW)
       - 92.4, 81.5
       - 93.7, 81.4
     * - Static IR drop
       - 1.78%
       - 1.78%
     * - Coverage, lines and branches
       - 99.2%, 99.1%
       - 99.7%, 99.7%
     * - Mutants, all and control
       - 27/30, 18/20
       - 28/30, 19/20

  Power is now taken over the drawn workload's throughput window
  (15,120 to 270,237 ns). The SRAM views are typical only and their power is
  the requirements' estimate, so paths through the macros, the power and the
  IR drop are estimates.

Release run
  In the same clone, after the record was committed (commit ``53cc855``,
  no input of the layout or the checks changed):
  ``signoff run signoff/kladno_ces.toml --release -j 8``, 21 minutes, without
  ``--record``, so that the record check compares with ``runs/signoff.csv``.

  .. code-block:: text

     PASS  mutants      2 of 2 items passed, 1278 s
     PASS  goals        6 of 6 items passed, 0 s
     N/A   faults       no [[fault]] is listed for this run
     PASS  record       23 of 23 items passed, 0 s
     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Not applicable, with sign-off's reasons: ``frozen`` (the configuration
  freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
  (no committed view), ``levels`` (no hardened block), ``faults`` (no
  project fault listed). The DRC deck ran on 107 of the die's 532 windows,
  drawn by sign-off.
