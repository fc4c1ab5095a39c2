Run bench-df1da25: the twelve bench runs and the function checks
================================================================

The bench was built in Verilator from the RTL of commit ``df1da25`` and run
once for each plusargs entry of ``design.json``; the same runs passed in the
four-state simulator from the same files. ``signoff run --only
lock,design,bench,coverage,mutants`` was then run on the same RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Figures
     - Time
   * - ``+test=latency``
     - head to chunk 8 cycles, completion to semaphore 5 cycles
     - 0.07 s
   * - ``+test=workload``
     - 2.000 cycles a chunk, share error 0.000%, 40 rounds
     - 0.31 s
   * - ``+test=workload +cpl_latency=100``
     - 2.000 cycles a chunk, share error 0.000%, 40 rounds
     - 0.35 s
   * - ``+test=workload +chunk_kib=4``
     - 2.000 cycles a chunk, share error 0.059%, 40 rounds
     - 3.40 s
   * - the eight directed and random runs
     - pass
     - 0.03 to 0.99 s each

The rate of one chunk in two cycles is the TLB's limit of one lookup a
cycle, two lookups a chunk. Two design faults had been found by the first
bench runs and fixed in this commit. A response to a request that had not yet
moved was taken as its answer; with one instance on all eight engines, the
first chunk took 15 cycles because other chunkers' source lookups went ahead
of its destination lookup.

Sign-off excerpt::

    PASS  bench        15 of 15 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 62 s
    FAIL  mutants      1 of 2 items passed, 323 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control-logic draw passed (17 of 20). The survivors over all modules were
a round-robin pointer bit, the full-queue bound of ingress ready, the
register-file write clock inverted, a TLB and a semaphore macro enable stuck
at one, and the fault-report wait of one instance's state machine.
