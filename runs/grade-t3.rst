Run grade-t3: a clock branch of their own for the MMU input pin registers
========================================================================

Cause
  The MMU port leaves 235 ps inside the block at 1 GHz. Sign-off counts
  the input delay from the clock of the register nearest the mean arrival,
  with 5% of variation on that path and on the capturing register's and no
  common-path credit: setup at SS leaves about 120 ps for the data path,
  and hold at FF asks at least 53 ps of it, which delay cells at 2.3 to 2.5
  times their FF delay at SS cannot give (review G-1).

Fix
  After the tree, ``grade_1ghz/flow/mmu_pin_clock.tcl`` finds the
  registers behind ``mmu_rsp_valid``, ``mmu_rsp_data`` and
  ``mmu_req_ready`` (36: 33 response bits, the response valid, the request
  ready and the request valid), moves them onto a net of their own behind
  one BUFx12 at their centre, and feeds that buffer from the tree net whose
  arrival puts them ``MMU_CLOCK_LEAD`` (35 ps) ahead of the registers' mean
  at SS. An earlier clock moves the window towards hold at less than its
  cost in setup, because the tree's path to these registers slows less
  from FF to SS than a delay cell does. Sign-off's bound for port registers
  is 5% of the period (50 ps) from the mean.

Run
  The grade's flow of commit ``bc4a404`` (RTL of ``aef8c97``), 6 threads,
  in a trial folder, then ``signoff run ... --only slack``.

  .. code-block:: text

     MMU pin clock: 36 registers fed from clknet_leaf_18_clk at 358.6 ps, mean 397.0 ps
     PASS  slack        36 of 36 items passed, 155 s
     figures: period_ns=1 setup_slack_ns=0.003931 hold_slack_ns=0.001581

  .. list-table::
     :header-rows: 1

     * - Figure
       - ``grade-t1``
       - This run
     * - Setup WNS at SS (ps)
       - +3.2 (``mmu_rsp_data`` to ``rsp_pin_q``)
       - +3.9 (the same)
     * - Hold WNS at FF (ps)
       - -9.1, 48 endpoints
       - +1.6 (``mmu_rsp_valid`` to ``rsp_pin_valid_q``)
     * - Hold buffers
       - 795
       - 888
     * - Cells (spare cells apart)
       - 60,863 (+318)
       - 60,414 (+318)

  Both sides of the MMU window now hold, with a few ps each. The window is
  the binding limit of the grade: every other class keeps more than 8 ps.
