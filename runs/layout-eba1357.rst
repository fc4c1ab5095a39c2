Run layout-eba1357: hold margin set from the flow's correlation with sign-off
==========================================================================

Cause
  Run ``signoff-b1eb6e7`` passed hold at FF with 4.4 ps, while the flow had
  repaired to a margin of 6 ps. ``make clock-report`` now writes every
  endpoint's slack as the flow's own extraction reads it, one corner a
  session, and ``make slack-correlation`` compares it with the last
  sign-off run's endpoint slack. On the layout of ``signoff-b1eb6e7``:

  .. code-block:: text

     min slack, sign-off's 200 worst endpoints of 30210; ps
       sign-off worst    4.41, flow worst    5.96 (all endpoints)
       flow less sign-off: least  -1.01, mean   0.59, 95th percentile   2.11, most   3.15
     max slack, sign-off's 200 worst endpoints of 30210; ps
       sign-off worst   31.46, flow worst   21.05 (all endpoints)
       flow less sign-off: least -19.51, mean  -9.43, 95th percentile  -5.77, most  -4.14

  Sign-off reads hold at FF up to 3.2 ps worse than the flow on the ends
  that bind, most of them scan inputs, and setup at SS about 9 ps better.

Fix
  ``HOLD_SLACK_MARGIN`` goes from 6 to 10 ps, so that sign-off keeps about
  6 ps. 545 endpoints were under 10 ps in the flow's view.

Run
  ``make eco`` from a clean build folder on commit ``eba1357`` (RTL of the
  freeze, ``b1eb6e7``), 8 threads, 3 minutes from the synthesized netlist;
  then ``signoff run ... --only slack,clocks,electrical,parasitics,corners``.

  .. list-table::
     :header-rows: 1

     * - Figure
       - ``signoff-b1eb6e7`` (margin 6 ps)
       - This run (margin 10 ps)
     * - Hold buffers (clock tree, global route, ECO round)
       - 1,356
       - 2,101 (1,720, 272, the rest in the ECO round)
     * - Flow, hold WNS at FF (ps)
       - 6.0
       - 9.9
     * - Sign-off, hold WNS at SS / TT / FF (ps)
       - 17.6 / 10.7 / 4.4
       - 20.9 / 14.7 / 8.3
     * - Sign-off, setup WNS at SS, ``func`` (ps)
       - 31.5
       - 21.0
     * - Flow less sign-off, hold at FF, 200 worst ends (ps)
       - -1.0 to 3.2
       - -0.4 to 2.9

  The correlation held on the new layout, and sign-off landed at 8.3 ps
  at FF, above the 6 ps intended. Setup lost 10.5 ps to the hold buffers on
  shared paths and stays positive. The slack, electrical, parasitics and
  corners checks passed; the whole sign-off of this layout is run
  ``signoff-744edb4``.
