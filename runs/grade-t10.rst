Run grade-t10: the lead at SS without a lead at FF
==================================================

Runs
  ``grade-t6`` to ``grade-t10`` kept the lead at SS inside the bound and
  moved it towards 46 ps (a feed of 322.9 to 327.4 ps against a mean of
  369.9 ps, from a leaf net 121 um away), and ``grade-t9`` and this run
  added the scripted delay cells after the ECO round
  (``grade_1ghz/flow/hold_eco.tcl``). Each was signed off for slack alone.

  .. list-table::
     :header-rows: 1

     * - Run
       - Lead at SS (ps)
       - Sign-off setup / hold at FF (ps)
       - Worst hold end
     * - ``grade-t6``
       - 42.5
       - +10.2 / -2.9
       - ``mmu_req_valid_q``
     * - ``grade-t10``, before the delay cells
       - 47.0
       - +6.9 / -1.9
       - ``rsp_pin_q[27]``
     * - ``grade-t10``, with 3 delay cells
       - 47.0
       - +11.7 / -5.7
       - ``rsp_pin_q[30]``

  ``grade-t7`` gave the layout of ``grade-t6`` again: no feed lay nearer
  the new target. ``grade-t8`` stopped at the tree (FLW-0971): none of the
  12 feeds ranked by their own arrival landed in the window once tried.
  ``grade-t9`` ran the first form of the delay cells, with a fixed cell and
  a setup cost of 32 ps, which served no end. ``grade-t11`` chose the feed
  of this run again.

Diagnosis
  Sign-off's path for ``rsp_pin_q[30]`` at FF: the reference register's
  clock at 199.3 ps (early), the pin register's at 206.6 ps (late), the
  data 17.8 ps through the port's buffer. The branch's 121 um of wire slows
  as little from FF to SS as a data wire does, so its lead at SS (47 ps)
  shrank to about 13 ps at FF, and hold there got nothing from it. The
  flow read this end at +7.7 ps of hold, and the delay cells it placed by
  that view missed: its one session takes the budget's reference register
  of SS for FF too.

Fix
  The feed is chosen for the window it gives, 2.4 times the lead at FF less
  0.95 times the lead at SS, among all places and sizes of the branch
  buffer (run ``grade-t12``), and the delay cells are placed up to 10 ps of
  hold in the flow's view, taking its setup down to 0 on paths from input
  ports (run ``grade-t13``).
