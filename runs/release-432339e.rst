Run release-432339e: release 1.4
================================

Run
  A clean clone of commit ``432339e`` (release 1.4), then the committed
  ``make signoff SIGNOFF_ARGS=--release`` at its default lanes and thread
  counts, unbroken: the six layouts one after the other, then two lanes of
  sign-off runs (``7:`` the compact derivative, the low-power derivative,
  the frozen design; ``5:`` the ECO, the 1 GHz grade, revision C), then the
  own checks of all six. Started 08:40:52, ended 10:40:05 UTC: 7,153 s
  (1 h 59 min), exit status 0.

  A first attempt at ``cdfb949`` (the same build files) stopped after 50
  minutes because the machine's disk was full ("No space left on device"
  in four runs' traces), with older clones of earlier releases on it: the
  compact derivative and the ECO had passed, four runs left no verdict.
  The clones were removed and the run started again from a new clean
  clone; that first attempt is not counted.

Sign-off (``build/signoff/lanes/summary.tsv``)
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
       - 1,598
       - 18,306
       - 34,740
     * - ``kladno_ces_lp``
       - 7
       - SIGNOFF PASS, 31 passed
       - 1,698
       - 19,283
       - 30,791
     * - ``kladno_ces``
       - 7
       - SIGNOFF PASS, 29 passed
       - 1,462
       - 20,165
       - 30,744
     * - ``kladno_ces_eco``
       - 5
       - SIGNOFF PASS, 30 passed
       - 1,824
       - 16,375
       - 34,851
     * - ``kladno_ces_1ghz``
       - 5
       - SIGNOFF PASS, 30 passed
       - 2,125
       - 16,784
       - 30,789
     * - ``kladno_ces_1ghz_eco``
       - 5
       - SIGNOFF PASS, 31 passed
       - 2,265
       - 20,211
       - 29,384

  Every run passed at the release bars with its record check comparing
  it with ``runs/signoff.csv``. The machine's use, sampled every 30 s
  beside the lanes, peaked at 29.5 GB of 47 GB, and at most 34.9 GB by the
  lanes' own 5 s samples; the disk kept at least 56 GB free.

Own checks
  .. code-block:: text

     scan-flush: 64 passed, 0 failed      (each of the six designs)
     xcheck: 28 passed, 0 failed          (each of the six designs)

Final DEFs (SHA-256)
  .. code-block:: text

     882312898937283a5ac7597e788848885f2f3f167d8c2e55c5106a94da4ef22b  build/flow/6_final.def (frozen design)
     21d28911307072abebd251aa545fcf0442e65ad3070fee21a1fea4e9272430b1  build/eco/flow/results/asap7/kladno_ces/base/6_final.def (revision B)
     7e6ad79e3c92da1eaadbfdd4ede9cd2a1522890f0526b56b6731261be6a3e02a  build/grade_1ghz/flow/6_final.def (1 GHz grade)
     4495debef8b162dff71aa7f8cf7b58176aafb4a3f95ededf1ee34350c2d1a922  build/revc/flow/results/asap7/kladno_ces/base/6_final.def (revision C)
     94e38b390510ff829822f268c82e0e044c0f02cbd578f40b8c136d1f29c3ff24  build/compact/flow/6_final.def (compact derivative)
     8157a2115aeb3cb4cc0cfff28bb101899c93db3ebf9ef950470c02773766375d  build/lp/flow/6_final.def (low-power derivative)

  The five released designs' DEFs equal release 1.3's (run
  ``release-0993934``) byte for byte; the low-power derivative's equals
  that of run ``signoff-lp-4899bf4``.

Continuous integration
  ``bash .ci/run`` with ``CI=true`` and an empty home on a clean clone of
  ``c960769`` (the build files of ``432339e``): 25 steps passed, 0 failed,
  in 16 min 39 s.
