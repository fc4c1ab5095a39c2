Run synth-depths-b26a063: cell count against CHUNK_BUF_DEPTH
============================================================

``make synth-depths`` synthesized the RTL of commit ``b26a063`` at the slow
corner once for each depth of the chunkers' buffers that the specification
allows, in ``build/synth_depth``. The count includes the 14 macros, buffers
and tie cells.

.. list-table::
   :header-rows: 1

   * - ``CHUNK_BUF_DEPTH``
     - Cells
     - Flip-flops
     - Clock gates
     - SLVT share
   * - 2
     - 47,328
     - 11,105
     - 96
     - 7.7%
   * - 3
     - 48,821
     - 12,089
     - 104
     - 7.6%
   * - 4
     - 52,310
     - 13,065
     - 112
     - 9.3%
   * - 5
     - 53,450
     - 14,049
     - 120
     - 9.2%
   * - 6
     - 55,842
     - 15,017
     - 128
     - 8.0%

Each step of depth adds about 984 flip-flops and one clock gate for each of
the eight chunkers. Depth 4, the planned value, comes nearest the 52,000
cells of the requirements and stays the RTL's default. The later RTL of the
frozen design synthesizes to 52,177 to 52,231 cells at the same depth.
