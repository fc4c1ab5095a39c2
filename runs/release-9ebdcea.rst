Run release-9ebdcea: release 1.1
================================

Run
  A clean clone of commit ``9ebdcea``: ``make signoff
  SIGNOFF_ARGS=--release``, with the default thread counts, 74 minutes. It
  rebuilt the frozen design from the RTL to GDS, ran the write-permission
  ECO on its database to GDS, laid out the 1 GHz grade from its RTL to GDS,
  ran the whole sign-off of each at the release bars (the record check
  comparing with ``runs/signoff.csv``), and the project's own checks on all
  three. The three final DEFs equal those of runs ``signoff-744edb4``,
  ``signoff-eco-47c1ffa`` and ``signoff-grade-7422def`` byte for byte, so the
  grade's recorded figures are this run's.

Verdicts
  .. code-block:: text

     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS kladno_ces_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     PASS  record       23 of 23 items passed, 0 s
     SIGNOFF PASS kladno_ces_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed

  The first two own checks are the frozen design's and the ECO's, the last
  the grade's. The continuous-integration command (``bash .ci/run``) on a
  clean clone of commit ``ec4bec5``, whose build files equal this commit's,
  gave ``ci: 17 passed, 0 failed`` in 17 minutes, with this run's first
  stages beside it, and on a clean clone of commit ``6778b92``, which adds
  this record's first form, run records and documents, 17 passed, 0 failed
  in 14 minutes.

Not checked
  As in the sign-off runs: the DRC deck's sample of 107 of 532 windows, and
  the macros' typical-only views and estimated power behind the macro
  paths, the power and the IR drop.
