Run layout-r09: macro lead, scan enable repair and ECO; whole sign-off
=====================================================================

Run
  ``make eco`` and ``make signoff`` on commit ``1bbee64`` with the RTL of
  ``78218ea``, the layout files uncommitted on top; 8 threads, 8 sign-off
  jobs. A trial on its own placement (``layout-trial-l``) had shown the
  macro lead of 50 ps built by the tree with the estimates that follow
  extraction: macros 39 to 57 ps ahead of their registers' mean at SS and 22
  to 32 ps at FF, skew 20.5 ps at SS, hold met everywhere.

Layout
  Clock tree latency 291.6 to 359.0 ps at the tree step. Hold buffers:
  1,182 after the tree, 89 after global routing, 12 in the ECO round.
  Global routing: 176 tracks over the reduced capacity on 172 edges, all
  with free tracks. Detailed routing: no violation. ECO round on the
  extracted layout: hold 5.2 ps at FF before, 6.1 ps after, 59 nets routed
  again, no violation. Flow time from placement to GDS 97 s, ECO 70 s.

Extracted, own report
  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup WNS (ps)
       - Hold WNS (ps)
       - Insertion (ps)
       - Skew (ps)
     * - SS
       - 16.6
       - 23.9
       - 341.3
       - 24.8
     * - TT
       - 160.0
       - 16.1
       - 254.8
       - 23.7
     * - FF
       - 207.5
       - 6.1
       - 205.8
       - 25.1

Sign-off (27 minutes)
  .. code-block:: text

     PASS  electrical   13 of 13 items passed
     PASS  slack        36 of 36 items passed
     PASS  routing      5 of 5 items passed
     PASS  drc          3 of 3 items passed
     PASS  lvs          7 of 7 items passed
     PASS  clocks       10 of 10 items passed
     ERROR record       0 of 1 items passed
             error run: runs/signoff.csv has no row for kladno_ces: run once with --record, and commit it
     figures: ... cell_area_um2=9382.1 wire_length_um=6.3488e+05 power_mw=92.411 period_ns=1.176
              setup_slack_ns=0.029849 hold_slack_ns=0.002157 ...
     SIGNOFF FAIL kladno_ces (not signed off): 28 passed; failed: record

  Sign-off read setup 13 ps better and hold 3.9 ps worse than the flow's
  own extraction. The same layout run again with ``--record`` (30 minutes)
  wrote the figures to ``runs/signoff.csv``:

  .. code-block:: text

     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Rebuild
  ``make signoff`` after the last edits of ``flow/config.mk`` and
  ``flow/flow.mk`` rebuilt the layout from the floorplan (about 3 minutes,
  ECO round included) and gave the same figures to the last digit:

  .. code-block:: text

     PASS  record       20 of 20 items passed
     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
