Run release-7532386: release 1.5
================================

Run
  A clean clone of commit ``7532386`` (release 1.5), then the committed
  ``make signoff SIGNOFF_ARGS=--release`` at its default lanes and thread
  counts, unbroken: the seven layouts one after the other, then two lanes
  of sign-off runs (``7:`` the compact derivative, the low-power
  derivative, the frozen design; ``5:`` the ECO, the 1 GHz grade,
  revision C), then the deep-queue derivative's run alone at 14 threads,
  then the own checks of all seven. Started 18:31:19, ended 21:19:45 UTC:
  10,106 s (2 h 48 min), exit status 0. A CI run on another clone ran
  beside the first 20 minutes of the layouts.

Sign-off (``build/signoff/lanes/summary.tsv`` and
``build/signoff/lanes/after/summary.tsv``)
  .. list-table::
     :header-rows: 1

     * - Sign-off run
       - Threads
       - Verdict
       - Seconds
       - Peak of its own processes (MB)
       - Peak of the machine (MB)
     * - ``kladno_ces_compact``
       - 7
       - SIGNOFF PASS, 31 passed
       - 1,775
       - 19,230
       - 34,506
     * - ``kladno_ces_lp``
       - 7
       - SIGNOFF PASS, 31 passed
       - 2,086
       - 18,567
       - 29,289
     * - ``kladno_ces``
       - 7
       - SIGNOFF PASS, 29 passed
       - 1,604
       - 15,684
       - 30,055
     * - ``kladno_ces_eco``
       - 5
       - SIGNOFF PASS, 30 passed
       - 2,131
       - 16,851
       - 34,479
     * - ``kladno_ces_1ghz``
       - 5
       - SIGNOFF PASS, 30 passed
       - 2,493
       - 16,046
       - 29,295
     * - ``kladno_ces_1ghz_eco``
       - 5
       - SIGNOFF PASS, 31 passed
       - 2,432
       - 17,406
       - 29,749
     * - ``kladno_ces_deep`` (after both lanes)
       - 14
       - SIGNOFF PASS, 31 passed
       - 1,598
       - 27,439
       - 27,703

  Every run passed at the release bars with its record check comparing
  it with ``runs/signoff.csv``. The machine's use, sampled every 30 s
  beside the run, peaked at 32.3 GB of 47 GB, and at most 34.5 GB by the
  lanes' own 5 s samples; the disk kept at least 28.5 GB free.

Own checks
  .. code-block:: text

     scan-flush: 64 passed, 0 failed      (each of the seven designs)
     xcheck: 28 passed, 0 failed          (each of the seven designs)

Final DEFs (SHA-256)
  .. code-block:: text

     882312898937283a5ac7597e788848885f2f3f167d8c2e55c5106a94da4ef22b  build/flow/6_final.def (frozen design)
     21d28911307072abebd251aa545fcf0442e65ad3070fee21a1fea4e9272430b1  build/eco/flow/results/asap7/kladno_ces/base/6_final.def (revision B)
     7e6ad79e3c92da1eaadbfdd4ede9cd2a1522890f0526b56b6731261be6a3e02a  build/grade_1ghz/flow/6_final.def (1 GHz grade)
     4495debef8b162dff71aa7f8cf7b58176aafb4a3f95ededf1ee34350c2d1a922  build/revc/flow/results/asap7/kladno_ces/base/6_final.def (revision C)
     94e38b390510ff829822f268c82e0e044c0f02cbd578f40b8c136d1f29c3ff24  build/compact/flow/6_final.def (compact derivative)
     8157a2115aeb3cb4cc0cfff28bb101899c93db3ebf9ef950470c02773766375d  build/lp/flow/6_final.def (low-power derivative)
     88f3540ef32c4b3bc51e424d111b4f31b687530f8647d9154a042ea33afac39e  build/deep/flow/6_final.def (deep-queue derivative)

  The six released designs' DEFs equal release 1.4's (run
  ``release-432339e``) byte for byte; the deep-queue derivative's equals
  that of run ``signoff-deep-2a43043``.

Continuous integration
  ``bash .ci/run`` with ``CI=true`` and an empty home on a clean clone of
  ``fd6df15`` (the build and CI files of ``7532386``; later commits change
  documents and run records only): 29 steps passed, 0 failed, in 19 min
  15 s, beside the deep-queue derivative's recorded run.
