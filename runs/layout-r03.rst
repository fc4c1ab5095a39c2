Run layout-r03 and layout-r04: hold repair after global routing
===============================================================

Run
  ``make grt`` after layout-r02 (macro lead of 50 ps, hold margin 4 ps).

Seen
  After global routing 239 ends missed hold at FF, worst -32.7 ps, and the
  repair inserted 2,995 hold buffers; the failing-end count reached zero
  after 752 of them and the rest went to ends that already met the margin.

Diagnosis
  By default the hold repair also pads ends that meet the margin narrowly.
  On the same database, repairing only the ends below the margin took 244
  buffers for the same 239 ends (worst hold then +4.9 ps).

Fix
  ``flow/repair.tcl`` makes every repair of the flow mend only missed ends
  (layout-r04). Freeing the hold delay cells HB1xp67 to HB4xp67 had already taken
  the tree step from 3,738 to 2,942 buffers, and the margin of 4 ps instead of
  10 ps to 2,617.

After
  layout-r04: 1,431 hold buffers at the tree step and 467 after global routing,
  setup WNS +1.5 ps at SS, hold WNS +4.3 ps at FF. The clock skew at SS rose
  from 17.9 ps at the tree step to 56.8 ps after global routing; see layout-r07.
