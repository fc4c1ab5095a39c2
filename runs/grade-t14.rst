Run grade-t14: the grade laid out anew with the readies' reset
==============================================================

Change
  The grade's sources with ``eco/reset_ready.patch`` (nine ready registers
  gain a term of the first reset register), through the grade's whole
  layout flow from synthesis (``make grade-layout``, 5 threads), before the
  change was taken in metal instead.

Run
  ``signoff run signoff/kladno_ces_1ghz.toml --only slack,clocks -j 2``
  on the final layout. The layout's files were replaced by the next run;
  the lines below are from the sign-off log.

Failure
  .. code-block:: text

     FAIL  slack        33 of 36 items passed, 570 s
           fail setup/func/SS: -0.007842 ns (at least 0), mmu_rsp_data[31] to
           u_tlb.rsp_pin_q[31]$_DFF_P_/D; 5 of 28864 endpoints miss, by 0.01954 ns in all
           fail hold/func/FF: -0.002589 ns (at least 0), mmu_rsp_data[21] to
           u_tlb.rsp_pin_q[21]$_DFF_P_/D; 2 of 28864 endpoints miss, by 0.004175 ns in all
           fail hold/shift/FF: -0.002589 ns (at least 0), mmu_rsp_data[21] to
           u_tlb.rsp_pin_q[21]$_DFF_P_/D; 2 of 28864 endpoints miss, by 0.004175 ns in all

Diagnosis
  The MMU response pin registers hold a window of a few ps on each side
  (KLADNO-CES floorplan, MMU input pin registers): the released layout
  reads setup +9.0 ps at SS and hold +1.3 ps at FF there, 10.3 ps to
  spare in all. A new placement moves the registers and their data wires:
  here one bit misses setup and another hold, 10.4 ps short in all, so no
  clock arrival of the shared branch serves both. The change itself is
  nowhere near them.

Fix
  The grade's layout stays as released, and the change is taken into it in
  metal on its spare cells (run ``grade-mend-t1``).

  .. list-table::
     :header-rows: 1

     * - Worst slack at the MMU response pin registers, ps
       - Released layout
       - This run
     * - Setup at SS
       - +9.0
       - -7.8
     * - Hold at FF
       - +1.3
       - -2.6
