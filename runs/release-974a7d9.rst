Run release-974a7d9: release 1.2
================================

Run
  A clean clone of commit ``95a4e7c``: ``make signoff
  SIGNOFF_ARGS=--release``, with the default thread counts. It rebuilt the
  frozen design from the RTL to GDS, ran the write-permission ECO on its
  database, laid out the 1 GHz grade from its RTL, took revision C in metal
  on the grade's final database, and ran the whole sign-off of each at the
  release bars (the record check comparing with ``runs/signoff.csv``) with
  the project's own checks. The first three passed in 94 minutes.
  Revision C's sign-off then stopped: ``size`` and ``equiv`` found no
  ``files.synth``, because ``make revc-layout`` compared with the other
  synthesis of revision C and no longer built the signed-off netlist. Commit
  ``974a7d9`` adds that netlist to ``make revc-layout`` (one prerequisite
  in ``revc/revc.mk``); in the same clone, updated to ``974a7d9``, ``make
  revc-signoff revc-own-checks SIGNOFF_ARGS=--release`` ran revision C's
  sign-off and own checks, in 26 minutes. Nothing that builds the
  first three designs differs between the two commits.

Verdicts
  .. code-block:: text

     PASS  record       23 of 23 items passed, 0 s
     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  record       24 of 24 items passed, 0 s
     SIGNOFF PASS kladno_ces_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     PASS  record       23 of 23 items passed, 0 s
     SIGNOFF PASS kladno_ces_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed
     PASS  faults       2 of 2 items passed, 176 s
     PASS  record       24 of 24 items passed, 0 s
     SIGNOFF PASS kladno_ces_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, levels
     scan-flush: 64 passed, 0 failed
     xcheck: 16 passed, 0 failed

  The first two own checks are the frozen design's and the ECO's, then the
  grade's, then revision C's.

Final DEFs (SHA-256)
  .. code-block:: text

     882312898937283a5ac7597e788848885f2f3f167d8c2e55c5106a94da4ef22b  build/flow/6_final.def (frozen design)
     21d28911307072abebd251aa545fcf0442e65ad3070fee21a1fea4e9272430b1  build/eco/flow/results/asap7/kladno_ces/base/6_final.def (revision B)
     7e6ad79e3c92da1eaadbfdd4ede9cd2a1522890f0526b56b6731261be6a3e02a  build/grade_1ghz/flow/6_final.def (1 GHz grade)
     4495debef8b162dff71aa7f8cf7b58176aafb4a3f95ededf1ee34350c2d1a922  build/revc/flow/results/asap7/kladno_ces/base/6_final.def (revision C)

  The grade's and revision C's equal those of run
  ``signoff-revc-7ebeb11``, built in the project's build folder: its
  ``[frozen]`` start and its final layout. The record checks compare the
  figures of all four with ``runs/signoff.csv``.

Continuous integration
  ``bash .ci/run`` with ``CI=true`` and an empty home on a clean clone of
  ``ac0dffe`` (whose build files equal ``95a4e7c``'s but for the
  revision C report targets), beside this run's first stages: 17 steps
  passed and ``ci-function`` failed in 13.7 minutes, because its sign-off
  run was stopped from outside while it ran; ``make ci-function`` in the
  same clone then passed (SIGNOFF PARTIAL, 5 checks passed) in 5.4 minutes.

Not checked
  As in the sign-off runs: the macros' typical-only views and estimated
  power behind the macro paths, the power and the IR drop.
