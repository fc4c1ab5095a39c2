Run bench-5e9159c: a drawn workload measured over whole rounds
==============================================================

The workload run measured its figures on page-aligned 1 MiB transfers of
whole 64 KiB chunks at weights 8 and 1, with a fixed completion latency.
Every round then issued exactly ``weight`` chunks of every instance, so the
share error was 0.000% by construction, and no deficit was ever carried from
one round to the next. The run named workload now draws its settings from
``+seed=1`` and prints them. The aligned cases stay as ``+test=aligned``,
which runs 64 KiB chunks at 64 and at 100 cycles of latency and then 4 KiB
chunks in one run, so the bench has 11 runs of the 12 allowed.

.. list-table::
   :header-rows: 1

   * - Instance
     - Chunk code (size)
     - Weight
     - Lengths (bytes)
     - Share, expected
     - Error (bound)
   * - 0
     - 4 (64 KiB)
     - 10
     - 20,669 to 1,404,427
     - 0.16127, 0.16129
     - 0.011% (0.450%)
   * - 1
     - 1 (8 KiB)
     - 5
     - 33,512 to 1,915,174
     - 0.08062, 0.08065
     - 0.036% (0.262%)
   * - 2
     - 2 (16 KiB)
     - 1
     - 15,861 to 1,062,729
     - 0.01618, 0.01613
     - 0.299% (0.826%)
   * - 3
     - 5 (64 KiB)
     - 9
     - 29,232 to 1,809,846
     - 0.14514, 0.14516
     - 0.013% (0.478%)
   * - 4
     - 6 (64 KiB)
     - 13
     - 17,282 to 2,842,381
     - 0.20964, 0.20968
     - 0.019% (0.392%)
   * - 5
     - 0 (4 KiB)
     - 15
     - 259 to 2,025,482
     - 0.24179, 0.24194
     - 0.058% (0.210%)
   * - 6
     - 3 (32 KiB)
     - 7
     - 6,868 to 792,947
     - 0.11288, 0.11290
     - 0.021% (0.378%)
   * - 7
     - 7 (64 KiB)
     - 2
     - 16,031 to 2,966,449
     - 0.03248, 0.03226
     - 0.687% (1.452%)

Transfers start anywhere in eight 2 MiB pages on each side, a quarter of
them less than one chunk below a page end, and completions come 64 to 100
cycles after the take, drawn for each chunk. Every page is warmed before
the window, and no MMU request was made in it. The bench follows each
engine's deficits from the pieces it offers and counts its rounds from the
raises. The share is taken over rounds 2 to 41 of every engine, where each
instance is credited exactly its weight x 64 KiB a round, so the expected
share is its weight over the sum of the weights (62). The carried deficits
bound the error, and the bench fails an instance above its bound. In the
window, 105,492 pieces gave one chunk, 1,422 gave two and 100 gave three.
1,622 chunks started at a page and 4,674 were shorter than their chunk
size. Then 4,000 cycles of engine back-pressure followed with the deficits
still checked, and 15,986 engine cycles held a chunk that was not taken.

Bench excerpt of ``+test=workload +seed=1``::

    NOTE   cycle 230549: throughput window cycles 12855 to 229791, 108468 chunks
    FIGURE cycles_per_chunk 2.000
    FIGURE share_error_pct 0.687
    FIGURE rounds 40
    FIGURE window_cycles 216936

.. list-table::
   :header-rows: 1

   * - Figure
     - Aligned workload, before
     - Drawn workload, seed 1
   * - Cycles a chunk
     - 2.000
     - 2.000
   * - Share error, largest
     - 0.000%
     - 0.687% (instance 7, weight 2)
   * - Rounds an engine
     - 40
     - 40
   * - Throughput window
     - 9,587 cycles, 4,793 chunks
     - 216,936 cycles, 108,468 chunks
   * - Bench runs, simulation time
     - 12, 6.1 s
     - 11, 8.0 to 8.9 s
   * - Coverage, lines and branches
     - 99.728%, 99.686%
     - 99.728%, 99.686%

The rate is the TLB's limit of two lookups a chunk, one a cycle, with
every chunk size and page cut. Seeds 2 to 13 were also run in the four-state
simulator: each gave 2.000 cycles a chunk and a share error from 0.217% to
1.486%. The aligned cases gave 2.000 cycles a chunk and share errors of
0.000%, 0.000% and 1.309%. ``signoff run --only design,bench,coverage``
passed. Mutants were not run. The power check takes the whole workload run
unless its window is set from the figures ``window_start_ns`` and
``window_end_ns``.
