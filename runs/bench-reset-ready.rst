Run bench-reset-ready: the readies in the first cycle of reset
==============================================================

Change
  The bench fails when ``ing_ready`` or ``ing_cfg_ready`` is high in the
  first cycle in which the logic is in reset (``tb/kladno_ces_tb.sv``). The
  requirements let no port accept a transfer while the logic behind it is
  in reset, and the interface gives both readies 0 in those cycles
  (KLADNO-CES interface, Reset).

Run
  ``signoff run signoff/NAME.toml --only bench,coverage,mutants,gatesim``
  on the frozen design's RTL as released (``--out build/signoff/f_func``,
  2 threads), and ``--only bench`` on the ECO's and the deep-queue
  derivative's sources with ``eco/reset_ready.patch`` (commit ``b285d2e``
  before it was committed). The CI dry run of ``b285d2e`` ran the bench of
  every design.

Failure
  .. code-block:: text

     OPEN  bench        13 of 14 items passed, 520 s
           fail run/test=reset: BENCH FAIL test reset seed 1: 1 errors, first at or
           before cycle 430, after: ERROR cycle 430: ready in the first cycle of
           internal reset: ing_ready 11111111 ing_cfg_ready 1
     OPEN  coverage     1 of 2 items passed, 274 s
     OPEN  mutants      0 of 1 items passed, 900 s
     OPEN  gatesim      0 of 22 items passed, 979 s
           fail synth/test=latency: fails from seed3, ones: ... ERROR cycle 2: ready
           in the first cycle of internal reset: ing_ready 10100111 ing_cfg_ready 1

Diagnosis
  The readies leave from registers that the internal reset clears, and the
  internal reset is the second register of the reset pipeline at the east
  edge: it is high from the second cycle after ``rst_n`` is first sampled
  low, and clears the readies only at the end of that cycle. A packet
  offered in that cycle moves, and the same edge clears the ingress pin
  register's valid bit, so it is lost. The gate-level runs fail from random
  and all-ones starts in the same way: the readies keep their start value
  in the first cycle of reset.

Fix
  ``eco/reset_ready.patch`` clears both readies also while the first reset
  register holds ``rst_n`` low (``rst_next`` into ``ces_ingress``), so
  that they are 0 from the first cycle of reset; the cycle of their rise is
  unchanged. Every design after the frozen one takes it: the ECO with
  revision B on the frozen layout, the grade in metal on its released
  layout and revision C with it, and the compact, low-power and deep-queue
  derivatives in their sources, laid out anew.

  .. list-table::
     :header-rows: 1

     * - Design
       - Bench before
       - Bench after
     * - Frozen design (RTL as released)
       - 13 of 14
       - 13 of 14, unchanged; four rows in ``tb/pending``
     * - ECO (revision B)
       - fails ``reset`` and ``faults``
       - 14 of 14
     * - Deep-queue derivative
       - fails ``reset``, ``read_permission`` and ``pages,translation``
       - 15 of 15

  The "before" column of the later designs is the locked pending list's;
  only the frozen design's was run.

Not checked here
  Gate-level simulation of the designs with the patch is the sign-off
  runs' (run records of the release), not this run's.
