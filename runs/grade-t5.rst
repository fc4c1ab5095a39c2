Run grade-t5: a lead of 55 ps on the MMU pin registers
=====================================================

Run
  As ``grade-t4``, with the port buffers kept at the placement's repair and
  ``MMU_CLOCK_LEAD`` raised from 35 to 42 ps; the branch feed was the one
  nearest the target among 40 tree nets. ``signoff run ... --only
  slack,electrical,clocks``.

  .. code-block:: text

     MMU pin clock: 36 registers fed from clknet_leaf_0_clk at 314.8 ps, mean 369.9 ps
     PASS  electrical   13 of 13 items passed
     PASS  slack        36 of 36 items passed
     FAIL  clocks       9 of 10 items passed
             fail port_skew/func/SS/clk: 0.056089 ns (at most 0.05), u_tlb.rsp_pin_q[29]/CLK at 0.2989, mean 0.3549; 36 of 2165 port registers over
     figures: setup_slack_ns=0.008836 hold_slack_ns=0.005659

Finding
  No feed lay near the target, and the nearest overshot it to a lead of
  55 ps, over sign-off's bound of 5% of the period (50 ps) for registers
  on port paths. With that lead the MMU window held with room on both
  sides (setup +8.8 ps, hold +5.7 ps), which showed that the lead works and
  that its bound, not the window, limits it. The flow's own arrival figure
  agreed with sign-off's within 1.1 ps, so the feed is now chosen within
  the bound by the flow's figure.
