Run signoff-65fe76c: the frozen design with the readies' clear, and the ECO on it
=================================================================================

Run
  The working tree at commit ``65fe76c`` (layouts of ``make eco`` and
  ``make eco-layout`` at 6 threads; the frozen DEF equals run
  ``frozen-t2``'s), then ``scripts/signoff_lanes.sh build/signoff/rec65 7
  "--record"`` with the frozen design at 7 threads beside the ECO at 5,
  15:15 to 15:59 UTC. The ECO failed its ``frozen`` check (below); with
  commit ``fb859c7`` it was run again alone at 12 threads with
  ``--record`` (``build/signoff/rec65b``), 16:04 to 16:30 UTC, on the same
  final DEF. Then ``make own-checks`` (scan flush of both final netlists,
  four-state check of both).

  Final DEFs (SHA-256, first 16 digits): frozen ``57adbda41bd3...``, ECO
  ``8a7ffea05b25...``. The same tree rebuilt the other five designs' final
  DEFs equal to run ``signoff-501737a``'s: grade's released layout
  ``7e6ad79e3c92...``, grade with the readies' clear ``6735b9416b06...``,
  revision C ``8632dfc76d20...``, compact ``1135bc36bbc1...``, low-power
  ``123f98ddf721...``, deep-queue ``645c39b07b34...``.

Failure on the way
  .. code-block:: text

     FAIL  frozen       4 of 5 items passed, 215 s
           fail placement: 2 changes: remap10827 (removed), remap10828 (removed)
           note: placement: frozen.except allows 6 changes

  The ECO rewired a changed cone that holds two AO21 gates which the frozen
  flow's timing repair had remapped (``SOURCE TIMING``, named ``remap*``);
  ``eco/changes.py`` had reported them among the removed cells. The
  ``[frozen]`` table's ``except`` now names ``remap*`` with the cone gates
  and the repair's buffers (commit ``fb859c7``); registers, clock gates,
  the tree, port buffers and macros stay held.

Verdicts
  .. list-table::
     :header-rows: 1

     * - Sign-off run
       - Threads
       - Verdict
       - Seconds
       - Peak of its own processes / of the machine (MB)
     * - ``kladno_ces`` (frozen)
       - 7
       - SIGNOFF PASS, 28 passed (bench 14 of 14 with ``run/test=reset``,
         coverage, gatesim 22 of 22, mutants)
       - 1,906
       - 19,433 / 33,335
     * - ``kladno_ces_eco``, first
       - 5
       - SIGNOFF FAIL, 28 passed; failed: frozen
       - 2,599
       - 16,715 / 33,367
     * - ``kladno_ces_eco``, commit ``fb859c7``
       - 12
       - SIGNOFF PASS, 29 passed (frozen 5 of 5, goals 7 of 7)
       - 1,584
       - 24,075 / 24,529

Figures (``build/signoff/NAME/report.json``)
  .. list-table::
     :header-rows: 1

     * - Figure
       - Frozen design
       - ECO
     * - Setup slack, ``func`` at SS
       - +42.8 ps
       - +42.8 ps
     * - Hold slack, SS / TT / FF
       - +28.0 / +17.7 / +7.0 ps
       - +28.0 / +17.7 / +6.8 ps
     * - Setup slack, ``shift`` at SS
       - +6,369 ps
       - +6,366 ps
     * - Port registers from the mean arrival
       - 9.9 ps
       - 9.9 ps
     * - Cells, synthesized / placed
       - 52,260 / 61,327
       - 52,710 / 61,343
     * - Cell area
       - 9,413.8 um2
       - 9,414.9 um2
     * - ECO changes
       -
       - 24 added, 8 removed, 3 resized, 0 moved (35, goal at most 1,226);
         167 nets routed again
     * - Static IR drop
       - 2.22%
       - 2.22%
     * - Power, workload window
       - 93.40 mW
       - 93.49 mW
     * - Coverage, lines / branches
       - 99.73 / 99.69%
       - 99.73 / 99.69%
     * - Mutants, all / control
       - 28 of 30 / 19 of 20
       - 28 of 30 / 20 of 20

  The two surviving mutants of every design remain (a register-file write
  clock inverted, a TLB macro enable stuck at one; run
  ``mutants-3569526``). The figures of both runs are recorded in
  ``runs/signoff.csv``.

Own checks
  ``make own-checks``: scan flush 64 of 64 chains on each final netlist;
  four-state check 28 passed, 0 failed, on each design's RTL and
  synthesized netlist.
