Run layout-r01: macro clock pins off the tree, hung on it after
===============================================================

Run
  ``make cts`` with the macro clock pins taken off the clock before the tree
  was built and hung, after it, on the nearest buffer one level above the
  leaves; repair at SS and FF with a hold margin of 10 ps.

Seen
  At SS on the placement estimate the registers arrived between 348.6 and
  472.7 ps (skew 124.1 ps); those behind a clock gate spread over 23.5 ps,
  those on the free tree over 116.3 ps. The macros arrived 12.8 to 67.0 ps
  after their earliest driving register. Hold repair found 1,920 failing ends
  and inserted 3,879 hold buffers, eight in a row on some ingress inputs.

Diagnosis
  Every macro pin added 25 fF to a branch net that also drives leaf buffers,
  so those leaves and their registers came late, and the macros themselves
  sat at the end of long wires from the branch buffer.

Decision
  The macros stay sinks of the register tree. A trial without the hook
  (layout-trial-a, same placement) gave skew 23.6 ps at SS and the macros within 24 ps of
  their drivers, with 338 ends short of hold instead of 1,920.
