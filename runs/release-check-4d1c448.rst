Run release-check-4d1c448: the committed make signoff of release 1.3, unbroken
==============================================================================

Run
  A clean checkout of main at ``4d1c448`` (release 1.3's commit
  ``0993934`` with its release record, runs table and README status), then
  ``make signoff SIGNOFF_ARGS=--release`` at the default lanes and thread
  counts of that commit (two lanes at 7 threads: the compact derivative,
  the frozen design and the ECO in one; the grade and revision C in the
  other), unbroken, in 1 h 35 min.

Result
  SIGNOFF PASS at the release bars on ``kladno_ces`` (29 passed),
  ``kladno_ces_eco`` (30), ``kladno_ces_1ghz`` (30), ``kladno_ces_1ghz_eco``
  (31, faults 2 of 2) and ``kladno_ces_compact`` (31: frozen pin order,
  goals 5 of 5, faults 2 of 2), each with its record check, and the own
  checks (scan flush 64 of 64, four-state 18 of 18) on all five. The
  figures of the README's five columns that the runs give were reproduced
  (setup +21.0, +22.8, +9.0, +9.5 and +51.5 ps; hold at FF +8.3, +8.4,
  +1.3, +1.1 and +7.0 ps; IR drop 1.78, 1.78, 2.36, 2.36 and 2.32%; 93.7,
  93.9, 110.0, 110.0 and 94.0 mW). The five final DEFs' SHA-256 equal
  release 1.3's record (``88231289...``, ``21d28911...``, ``7e6ad79e...``,
  ``4495debe...``, ``94e38b39...``).

Memory
  The compact derivative's sign-off run peaked at 23.7 GB of its own
  processes and the machine at 41.3 GB with both lanes busy (release 1.3's
  record gives 18.6 and 35.0 GB), about 6 GB short of the machine's 47 GB;
  the frozen design's run peaked at 22.6 GB. These peaks set release 1.4's
  lanes (``make signoff``).
