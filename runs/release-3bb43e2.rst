Run release-3bb43e2: release 1.6
================================

Run
  A clean clone of commit ``3bb43e2`` (release 1.6: the frozen design with
  the readies' clear, laid out anew, and the ECO on it), then the committed
  ``make signoff SIGNOFF_ARGS=--release`` at its default lanes and thread
  counts, unbroken: the seven layouts one after the other, then two lanes
  of sign-off runs (``7:`` the compact derivative, the low-power
  derivative, the frozen design; ``5:`` the ECO, the 1 GHz grade,
  revision C), then the deep-queue derivative's run alone at 14 threads,
  then the own checks of all seven. Started 16:33:12 UTC, ended 19:39:11
  UTC: 11,159 s (3 h 6 min), exit status 0. A CI dry run on another
  clone ran beside the last 30 minutes of revision C's run.

Sign-off
  From ``build/signoff/lanes/summary.tsv`` and
  ``build/signoff/lanes/after/summary.tsv``:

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
       - 2,037
       - 18,781
       - 35,738
     * - ``kladno_ces_lp``
       - 7
       - SIGNOFF PASS, 31 passed
       - 2,046
       - 19,079
       - 30,947
     * - ``kladno_ces`` (frozen)
       - 7
       - SIGNOFF PASS, 29 passed
       - 1,825
       - 20,101
       - 30,337
     * - ``kladno_ces_eco``
       - 5
       - SIGNOFF PASS, 30 passed
       - 2,525
       - 17,088
       - 35,939
     * - ``kladno_ces_1ghz``
       - 5
       - SIGNOFF PASS, 30 passed
       - 2,448
       - 17,041
       - 30,947
     * - ``kladno_ces_1ghz_eco``
       - 5
       - SIGNOFF PASS, 31 passed
       - 2,883
       - 19,691
       - 30,278
     * - ``kladno_ces_deep`` (after both lanes)
       - 14
       - SIGNOFF PASS, 31 passed
       - 1,633
       - 27,944
       - 28,039

  Every run passed at the release bars with its record check comparing
  it with ``runs/signoff.csv``: the frozen design's and the ECO's with the
  figures of run ``signoff-65fe76c``, the others' with those of runs
  ``signoff-501737a`` and ``signoff-59b2f4c``. No design has a pending row.

Own checks
  .. code-block:: text

     scan-flush: 64 passed, 0 failed      (each of the seven designs)
     xcheck: 28 passed, 0 failed          (each of the seven designs)

Final DEFs (SHA-256)
  .. code-block:: text

     57adbda41bd32e3461cf04aa7a874fd73d56cac0db6c1411709d43d92fa4c7d8  build/flow/6_final.def (frozen design)
     8a7ffea05b2533150ee1c33e9f3877fa55ed3ac1cbaa9d802634814357612b7c  build/eco/flow/results/asap7/kladno_ces/base/6_final.def (revision B)
     7e6ad79e3c92da1eaadbfdd4ede9cd2a1522890f0526b56b6731261be6a3e02a  build/grade_1ghz/flow/6_final.def (1 GHz grade's released layout)
     6735b9416b0634f549efcd80a1a1db73501e690ea01896f480d8ebe9d8852fd7  build/grade_1ghz/mend/flow/results/asap7/kladno_ces/base/6_final.def (1 GHz grade with the readies' clear)
     8632dfc76d20ddca7f2c4ad697f7d4840dab5d493c14752532b6db5479f4aa40  build/revc/flow/results/asap7/kladno_ces/base/6_final.def (revision C)
     1135bc36bbc18380700e443f926949dc6a5465e7d74751943d3cb4b2ae0cfd5d  build/compact/flow/results/asap7/kladno_ces/base/6_final.def (compact derivative)
     123f98ddf7218a1ecaff4a64eb984529abb63cf494b1cc24cc713c6c3a4e38fc  build/lp/flow/results/asap7/kladno_ces/base/6_final.def (low-power derivative)
     645c39b07b347fd50efea3d747adc2dd818cba1c7dd40b696693db97dda0a712  build/deep/flow/results/asap7/kladno_ces/base/6_final.def (deep-queue derivative)

  The frozen design's and the ECO's DEFs equal those of run
  ``signoff-65fe76c``; the other six equal those of run
  ``signoff-501737a`` (the grade's released layout also release 1.1's).

Continuous integration
  ``bash .ci/run`` with ``CI=true`` and an empty home on a clean clone of
  ``290dce0`` (the build and CI files of ``3bb43e2``; later commits change
  documents only): 29 steps passed, 0 failed, in 20 min 48 s.
