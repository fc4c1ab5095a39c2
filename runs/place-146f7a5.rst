Run place-146f7a5: synthesis and placement in a clean clone
===========================================================

The run is ``make ci`` in a fresh clone of commit ``146f7a5``, four
threads. It is the first placement of the RTL with both TLB fixes of the
bench (responses only to requests that moved; destination lookups first).

Synthesis gave 52,177 cells at ``CHUNK_BUF_DEPTH`` = 4: 14 macros, 13,070
flip-flops, 112 clock gates, with SLVT at 9.5% of the standard cells. The
whole ``make ci`` took 9 min 51 s, of which the mutant check took 345 s.

.. list-table::
   :header-rows: 1

   * - Class, SS, ideal clock
     - Worst setup slack after detailed placement
     - Path
   * - input port
     - -1.0 ps
     - ``mmu_req_ready`` to the MMU request register, 81 um
   * - output port
     - 37.8 ps
     - MMU request register to ``mmu_req_data[49]``
   * - macro output
     - 210.8 ps
     - count macro to the completion marks
   * - macro input
     - 9.8 ps
     - instance stop bit (east) to the TLB macro address (west), 242 um
   * - register to register
     - 33.2 ps
     - cursor destination carry in the queue unit

The worst path is within the 59 ps (5% of the period) allowed at
placement. Two paths need attention once the clock tree is built. The
``mmu_req_ready`` input fans out to the 64-bit request register, which spans
80 um beside the TLB macros. The instance stop bits leave the completion unit
at the east edge and reach the TLB macro address through each chunker's
request and the lookup grant, 242 um in one cycle, and the macros will be
clocked ahead of the flip-flops that drive them.

Not run here: clock tree, routing, hold, the ``shift`` mode after placement.

Excerpt of ``make ci``::

    PASS  bench        15 of 15 items passed, 44 s
    FAIL  mutants      1 of 2 items passed, 345 s
    place check: 11 checks, 0 failing
    place check: 11 checks, 11 failing (on the bad case, as required)
    PASS  placement    2 of 2 items passed, 11 s
    Verdict: EQUIVALENT (exit 0)
    ci: 4 passed, 1 failed
