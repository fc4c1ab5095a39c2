Run signoff-501737a: every design signed off again with the readies' clear
==========================================================================

Run
  A clean clone of commit ``501737a``, then the committed ``make signoff
  SIGNOFF_ARGS=--record`` at its default lanes and threads: the seven
  layouts (reused from a first attempt in the same clone, below), then
  ``7:`` the compact derivative, the low-power derivative, the frozen
  design and ``5:`` the ECO, the grade, revision C side by side, then the
  deep-queue derivative alone at 14 threads, then the own checks of all
  seven. Started 07:44:08, ended 10:04:34 UTC (8,426 s), exit status 2
  (the grade and revision C failed). The same clone was then brought to
  commit ``59b2f4c`` (``git pull``; only the grade's metal change and its
  stage differ) for run ``signoff-59b2f4c``: ``make grade-layout
  revc-layout`` (2 min 37 s), ``scripts/signoff_lanes.sh`` with the grade
  and revision C at 7 threads each and ``--record``, then ``make
  grade-own-checks revc-own-checks``; 10:18:16 to 10:53:56 UTC.

  A first attempt, ``make signoff SIGNOFF_ARGS="--release --record"``,
  built the layouts and stopped at its first two runs: ``SIGNOFF ERROR: CI
  and releases compare figures with the record; write it in a run of your
  own``. No run at the release bars followed in this session.

  The final DEFs equal those of the working tree at the same commits (SHA-256
  first 16 digits): frozen ``882312898937283a`` (release 1.0's), ECO
  ``f0141216213c4ce4``, grade's released layout ``7e6ad79e3c92da1e``
  (release 1.1's), grade with the readies' clear ``6735b9416b0634f5``,
  revision C ``8632dfc76d20ddca``, compact ``1135bc36bbc18380``, low-power
  ``123f98ddf7218a1e``, deep-queue ``645c39b07b347fd5``.

Verdicts (``build/signoff/lanes/summary.tsv``, ``lanes/after``, ``lanes/again``)
  .. list-table::
     :header-rows: 1

     * - Sign-off run
       - Threads
       - Verdict
       - Seconds
       - Peak of its own processes / of the machine (MB)
     * - ``kladno_ces_compact``
       - 7
       - SIGNOFF PASS, 30 passed
       - 1,553
       - 23,749 / 38,121
     * - ``kladno_ces_lp``
       - 7
       - SIGNOFF PASS, 30 passed
       - 1,653
       - 19,158 / 29,857
     * - ``kladno_ces`` (frozen)
       - 7
       - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim
       - 1,312
       - 19,126 / 29,967
     * - ``kladno_ces_eco``
       - 5
       - SIGNOFF PASS, 29 passed
       - 1,829
       - 15,127 / 38,170
     * - ``kladno_ces_1ghz``
       - 5
       - SIGNOFF FAIL, 28 passed; failed: electrical
       - 2,070
       - 16,325 / 29,866
     * - ``kladno_ces_1ghz_eco``
       - 5
       - SIGNOFF FAIL, 29 passed; failed: electrical
       - 2,548
       - 17,075 / 28,221
     * - ``kladno_ces_deep``
       - 14
       - SIGNOFF PASS, 30 passed
       - 1,766
       - 27,910 / 29,910
     * - ``kladno_ces_1ghz`` (``signoff-59b2f4c``)
       - 7
       - SIGNOFF PASS, 29 passed
       - 1,661
       - 18,240 / 37,300
     * - ``kladno_ces_1ghz_eco`` (``signoff-59b2f4c``)
       - 7
       - SIGNOFF PASS, 30 passed
       - 1,943
       - 18,841 / 37,300

  Not applicable in every run: antenna, rebuilt, levels, record
  (recording); faults in the frozen design, the ECO and the grade, which
  list none. Own checks: scan flush 64 of 64 and four-state 28 of 28 on
  all seven (the grade's and revision C's again on ``59b2f4c``).

Failure
  .. code-block:: text

     FAIL  electrical   11 of 13 items passed, 612 s
           fail slew/func/SS: 4 pins over; worst spare_completion_4/A 0.3451 ns
           (at most 0.32), u_cpl.gen_inst[0].complete_q[2]$_SDFFE_PP0P_/SI 0.3417 ns

  The metal change of the readies' clear had tapped ``rst_n_pin_q``'s QN,
  an x1 scan flip-flop output that already reaches a scan input 78 um away,
  with a spare inverter 127 um from it. ``revc/spares.py --plain-inputs``
  gives the mapper the patch's inputs as they are: one AND2x2 on the sync
  register's inverter output, 37 um from its wanted place, eight nets
  routed again. Electrical 13 of 13 on the grade and revision C in run
  ``signoff-59b2f4c``.

Figures
  .. list-table::
     :header-rows: 1

     * - Design
       - Setup at SS, ps
       - Hold SS / TT / FF, ps
       - Port registers, ps
       - IR drop, %
       - Power, mW
       - Mutants, all / control
     * - ECO
       - +23.8
       - +20.6 / +14.4 / +8.3
       - 12.3
       - 1.78
       - 93.9
       - 28 / 20
     * - Grade (``signoff-59b2f4c``)
       - +7.5
       - +22.5 / +13.3 / +1.9
       - 32.6
       - 2.36
       - 110.0
       - 28 / 20
     * - Revision C (``signoff-59b2f4c``)
       - +5.4
       - +22.5 / +12.3 / +1.8
       - 32.6
       - 2.36
       - 110.0
       - 28 / 20
     * - Compact
       - +47.8
       - +26.5 / +15.6 / +7.5
       - 14.4
       - 1.83
       - 93.7
       - 28 / 20
     * - Low-power
       - +24.2
       - +21.8 / +14.4 / +7.4
       - 13.3
       - 2.13
       - 66.9
       - 30 / 20
     * - Deep-queue
       - +69.7
       - +20.4 / +15.4 / +5.6
       - 13.6
       - 1.22
       - 115.2
       - 30 / 20

  Bench figures are unchanged on every design: 2.000 cycles a chunk,
  0.687% share error, 8 and 5 cycles (0.117% with every queue backlogged
  in the deep-queue derivative); coverage 99.7% of lines and branches.
  The ECO changes 211 instances (130 added, 78 removed, 3 resized), under
  the goal of 1,224. The grade and revision C change no cell (goal 0);
  sign-off counts 8 and 67 nets rerouted. The frozen design's figures equal
  run ``signoff-744edb4``'s.

Power by class
  ``python3 lp/power_report.py`` on this run's folders gives the README's
  two tables: the compact 93.68 mW against the low-power derivative's
  66.87 mW (-28.6%, goal at most 70.5), the low-power 66.87 mW against the
  deep-queue derivative's 115.20 mW (24.20 mW without the fixed macro
  estimates, +0.33). The deep-queue derivative's drop map
  (``runs/kladno_ces_deep_drop.png``, ``deep/drop_map.py`` on this run's
  folder) tops out at 8.51 mV.

Not checked here
  The record check compares nothing in a recording run; no run of these
  layouts at the release bars was made.
