Run release-ad4dc20: release 1.0
================================

Run
  A clean clone of commit ``ad4dc20``:
  ``make signoff SIGNOFF_ARGS=--release``, with the default thread counts,
  43 minutes. It rebuilt the frozen design from the RTL to GDS, ran the ECO
  on its database to GDS, ran the whole sign-off of each at the release
  bars (the record check comparing with ``runs/signoff.csv``), and then the
  project's own checks on both. Both final DEFs equal those of runs
  ``signoff-744edb4`` and ``signoff-eco-47c1ffa`` byte for byte.

Verdicts
  .. code-block:: text

     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS kladno_ces_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed

  The first scan flush and four-state check are the frozen design's, the
  second the ECO's. The continuous-integration command (``bash .ci/run``)
  on a clean clone of the same commit gave ``ci: 13 passed, 0 failed`` in
  13 minutes.
