Run release-0993934: release 1.3
================================

Run
  A clean clone of commit ``91c8424``: ``make signoff
  SIGNOFF_ARGS=--release SIGNOFF_LANES="signoff/kladno_ces.toml,
  signoff/kladno_ces_eco.toml,signoff/kladno_ces_1ghz.toml,
  signoff/kladno_ces_1ghz_eco.toml"``, with the default thread counts (the
  flows at 4 threads, each sign-off run at 7). It built the five designs'
  layouts one after the other (the frozen design from RTL to GDS, the
  write-permission ECO on its database, the 1 GHz grade from RTL, revision C
  in metal on the grade's database, and the compact derivative at that
  commit's settings), ran the four released designs' whole sign-offs at the
  release bars in one lane (``scripts/signoff_lanes.sh``), then the
  project's own checks on all five: 2 h 05 min of wall time.

  While that lane ran, the same clone was updated to ``05921ed``, whose
  changes touch only the compact derivative's files (``compact/``, its
  settings and power grid), documents and records, and ran ``make
  compact-layout`` and ``scripts/signoff_lanes.sh ... 7 --release
  signoff/kladno_ces_compact.toml`` beside the lane, 32 minutes for the
  sign-off run. The own checks at the end of the first command then read
  the compact derivative's layout of ``05921ed``. Release 1.3 is commit
  ``0993934``; between ``05921ed`` and it, only documents, records,
  pictures and the views check (``scripts/views_check.tcl``) change, and
  nothing that builds the five designs.

  The committed ``make signoff`` runs the five designs in two lanes (the
  compact derivative, the frozen design and the ECO in one; the grade and
  revision C in the other); that whole command was not run from a clean
  clone.

Verdicts
  .. code-block:: text

     SIGNOFF PASS kladno_ces: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     PASS  record       23 of 23 items passed
     SIGNOFF PASS kladno_ces_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS  record       24 of 24 items passed
     SIGNOFF PASS kladno_ces_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
     PASS  record       23 of 23 items passed
     SIGNOFF PASS kladno_ces_1ghz_eco: 31 passed; not applicable: antenna, rebuilt, levels
     PASS  faults       2 of 2 items passed
     PASS  record       24 of 24 items passed
     SIGNOFF PASS kladno_ces_compact: 31 passed; not applicable: antenna, rebuilt, levels
     PASS  frozen       1 of 1 items passed
     PASS  goals        5 of 5 items passed
     PASS  faults       2 of 2 items passed
     PASS  record       23 of 23 items passed
     scan-flush: 64 passed, 0 failed      (each of the five designs)
     xcheck: 18 passed, 0 failed          (each of the five designs)

Final DEFs (SHA-256)
  .. code-block:: text

     882312898937283a5ac7597e788848885f2f3f167d8c2e55c5106a94da4ef22b  build/flow/6_final.def (frozen design)
     21d28911307072abebd251aa545fcf0442e65ad3070fee21a1fea4e9272430b1  build/eco/flow/results/asap7/kladno_ces/base/6_final.def (revision B)
     7e6ad79e3c92da1eaadbfdd4ede9cd2a1522890f0526b56b6731261be6a3e02a  build/grade_1ghz/flow/6_final.def (1 GHz grade)
     4495debef8b162dff71aa7f8cf7b58176aafb4a3f95ededf1ee34350c2d1a922  build/revc/flow/results/asap7/kladno_ces/base/6_final.def (revision C)
     94e38b390510ff829822f268c82e0e044c0f02cbd578f40b8c136d1f29c3ff24  build/compact/flow/6_final.def (compact derivative)

  The four released designs' DEFs equal those of run ``release-974a7d9``
  (release 1.2) byte for byte. The compact derivative's equals that of run
  ``signoff-compact-7469017``, built in the project's build folder.

Time and memory (``build/signoff/lanes/summary.tsv`` and
``build/signoff/lanes_compact/summary.tsv``)
  .. list-table::
     :header-rows: 1

     * - Sign-off run
       - Seconds
       - Peak of its own processes (MB)
       - Peak of the machine (MB)
     * - ``kladno_ces``
       - 1,392
       - 15,883
       - 27,191
     * - ``kladno_ces_eco``
       - 1,372
       - 18,831
       - 30,237
     * - ``kladno_ces_1ghz``
       - 1,631
       - 19,186
       - 34,747
     * - ``kladno_ces_1ghz_eco``
       - 2,262
       - 20,315
       - 30,731
     * - ``kladno_ces_compact`` (beside the lane)
       - 1,913
       - 19,058
       - 34,995

  One whole sign-off run's processes peaked at 15.9 to 20.3 GB; with two
  side by side the machine's use peaked at 35.0 GB of 47 GB. The lane of
  four took 111 minutes of sign-off runs; the compact derivative's ran
  within it.

Continuous integration
  ``bash .ci/run`` with ``CI=true`` and an empty home on a clean clone of
  ``0993934``: 21 steps passed, 0 failed, in 17 min 25 s (the four groups
  side by side: release 1.0's, the grade's, revision C's and the compact
  derivative's). An earlier dry run on ``68aed69`` also passed all 21 steps,
  in 15 min 53 s.
