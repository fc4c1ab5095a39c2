Run signoff-grade-7422def: sign-off of the 1 GHz grade
======================================================

Run
  ``make grade-layout`` in the project's build folder on commit ``7422def``
  (RTL of ``aef8c97``) with the default thread counts, from the synthesis
  on, then ``signoff run signoff/kladno_ces_1ghz.toml -j 8 --record``, 24
  minutes. The final DEF equals the one of trial ``grade-t13``, built in
  another folder with other thread counts. The ``[frozen]`` table compares
  it with the final DEF of the write-permission ECO, rebuilt from release
  1.0's scripts.

Verdict
  .. code-block:: text

     PASS  frozen       3 of 3 items passed, 180 s
     PASS  equiv        6 of 6 items passed, 228 s
     PASS  slack        36 of 36 items passed, 234 s
     PASS  rtl          6 of 6 items passed, 386 s
     PASS  gatesim      22 of 22 items passed, 1122 s
     PASS  clocks       10 of 10 items passed, 1254 s
     PASS  drc          3 of 3 items passed, 1415 s
     PASS  mutants      2 of 2 items passed, 1452 s
     PASS  ir           2 of 2 items passed, 1452 s
     PASS  goals        6 of 6 items passed, 0 s
     N/A   record       21 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
  .. list-table::
     :header-rows: 1

     * - Figure
       - Revision B at 1 GHz, ``grade-r01``
       - This run
     * - Setup WNS at SS, ``func`` (ps)
       - +3.1
       - +9.0 (MMU response pin registers)
     * - Hold WNS at SS / TT / FF (ps)
       - -1.9 / -10.8 / -15.5
       - +22.5 / +13.7 / +1.3
     * - Setup WNS at SS, ``shift`` (ps)
       - not measured
       - +6,454
     * - Port registers from the mean arrival at SS / TT / FF (ps)
       - not measured
       - 32.6 / 20.3 / 14.1, under 50
     * - Placed WNS at SS, ideal clock (ps)
       - 0
       - 0, no endpoint under 40 ps
     * - Cells, synthesized / final (spare cells apart)
       - 53,364 / not measured
       - 52,853 / 60,744 (+318)
     * - Hold buffers; chains ending at scan inputs
       - 3,379; 2,653
       - 820; 181
     * - SLVT share
       - not measured
       - 7.7%
     * - Static IR drop, VDD / VSS
       - not measured
       - 2.36% / 1.94% (estimate)
     * - Power in the workload window
       - not measured
       - 110.0 mW, of it 95.5 mW the macros' (estimate)
     * - Coverage, lines / branches; mutants all / control
       - not measured
       - 99.7% / 99.7%; 28 of 30 / 20 of 20

  The two uncovered lines are a case arm of ``ces_tlb.sv`` that the bench
  does not reach, as in revision B. The two surviving mutants are those of
  release 1.0 (run ``mutants-3569526``). Every setup endpoint under 20 ps is
  an MMU input pin register (27 response bits, the response valid and the
  request valid); the other classes of the timing plan keep 31.8 ps
  (chunker) to 207.1 ps (TLB result registers, an estimate).

Path classes
  The classes of the timing plan, worst setup slack at SS, before the
  grade's RTL change (revision B at 1 GHz) and on this layout:

  .. list-table::
     :header-rows: 1

     * - Class
       - ``grade-r01`` (ps)
       - This run (ps)
     * - ``mmu_req_ready`` to the MMU request registers
       - +5.8
       - +14.8 (now only ``mmu_req_valid_q``)
     * - ``mmu_rsp_data`` to ``u_tlb.rsp_pin_q``
       - +3.1, hold -15.5 at FF
       - +9.0, hold +1.3 at FF
     * - Chunker address arithmetic
       - +41.6
       - +31.8
     * - Arbiter ``pick_inst_q`` to ``deficit_q``
       - +24.8
       - +46.3
     * - ``u_cpl.cycle_count`` to itself
       - +81.3
       - +47.0
     * - Completion ``stop_q`` to the TLB lookup address
       - +50.4
       - +58.1
     * - TLB read, compare and select to the result registers (estimate)
       - +225.1
       - +207.1
     * - ``sem_ready``; ``eng_chunk_ready``
       - +12.3; +40.6
       - +49.3; +54.1

Not checked
  The DRC deck ran on 107 of the die's 532 windows. Paths through the
  macros, the power and the IR drop rest on the macros' typical-only views
  and estimated power. ``make grade-own-checks`` ran on this layout: the
  scan flush through all 64 chains and the four-state reset check of the
  grade's RTL and synthesized netlist.
