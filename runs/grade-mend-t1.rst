Run grade-mend-t1: the readies' reset in metal on the grade, and revision C on it
==================================================================================

Change
  The grade's released layout, rebuilt by the grade's flow from the
  released grade's RTL (final DEF SHA-256 ``7e6ad79e...``, equal to
  release 1.1's), takes ``eco/reset_ready.patch`` in metal on its spare
  cells by revision C's scripts (``grade_1ghz/mend.mk``). Revision C then
  starts from that layout, with the grade's netlist of the patched sources
  as its reference.

Run
  ``make grade-eco``, ``make grade-mend-layout``, ``make revc-layout`` and
  ``make grade-mend-report`` on commit ``b285d2e`` before it was committed
  (default threads), then ``signoff run signoff/kladno_ces_1ghz.toml``
  and ``signoff/kladno_ces_1ghz_eco.toml --only slack,frozen,goals -j 3``.

Failures on the way
  - Revision C on the grade laid out anew (run ``grade-t14``) stopped in
    ``revc/spares.py`` with ``no liberty cell OR3x1_ASAP7_75t_L``: the
    comparison's gates come in all three threshold flavours, and the stage
    read the RVT Liberty alone. It now reads all three; the mapping still
    allows only the spares' RVT kinds.
  - Revision C on the layout with the readies' reset stopped in
    ``revc/patch.tcl`` with ``REVC: net revc_net_1 exists already``: both
    changes named their new nets alike. ``revc/spares.py --prefix`` now
    names them (``mend_net_*`` for the readies' reset).
  - The next mapping stopped with ``no free cell computes AO32x1 for
    revc_patch_0 gate _09_``: a nearer gate of the group had taken the one
    AO32x1 within reach. Such a gate is now placed first and the group
    again. A spare that an earlier change wired in is no longer taken for
    free.

Result
  The comparison finds the nine ready registers changed and mends them
  with one AND2, mapped onto ``spare_completion_4`` (INVx1) and
  ``spare_completion_33`` (AND2x2); nine pins rewired, ten nets routed
  again (450 um on M2 to M7), no cell added, removed, moved or resized.

  .. code-block:: text

     PASS  frozen       4 of 4 items passed, 156 s
     PASS  slack        36 of 36 items passed, 424 s

  .. list-table::
     :header-rows: 1

     * - Sign-off slack, ps
       - Grade, released (``signoff-grade-7422def``)
       - Grade with the readies' reset
       - Revision C, released (``signoff-revc-7ebeb11``)
       - Revision C on it
     * - Setup at SS, ``func``
       - +9.0
       - +9.0
       - +9.5
       - +6.1
     * - Hold at SS / TT / FF
       - +22.5 / +13.7 / +1.3
       - +22.5 / +13.7 / +1.7
       - +22.5 / +12.9 / +1.1
       - +22.5 / +12.2 / +1.0
     * - Setup at SS, ``shift``
       - +6,454
       - +6,454
       - +6,455
       - +6,451

Not checked here
  The whole sign-off of both is the release run's.
