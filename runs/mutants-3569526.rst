Run mutants-3569526: tests for the surviving mutants
====================================================

Run
  ``signoff run signoff/kladno_ces.toml --only mutants -j 4`` on the bench
  of commit ``3569526`` (RTL of the freeze, ``b1eb6e7``), the same draw of 50
  mutants as run ``signoff-b1eb6e7``.

Result
  .. list-table::
     :header-rows: 1

     * - Draw
       - Run signoff-b1eb6e7
       - This run
     * - All modules (bar 26 of 30)
       - 27 of 30
       - 28 of 30, one proved equivalent
     * - Control logic (bar 14 of 20)
       - 18 of 20
       - 19 of 20, one proved equivalent, one set aside

Caught by new cases
  A drain that ignores a count event in its read stage (``ces_cpl.sv:477``,
  ``s1_valid`` stuck at 0 in instance 4's ``event_pending``) lets that
  instance resume one cycle early. ``+test=translation`` now gives every
  instance in turn the same base change 0 to 7 cycles after its descriptor
  moved and requires the first MMU request after it at the same cycle for
  all; with the mutant, instance 4 requested at 49 cycles where instance 0
  did at 50. A semaphore macro enable stuck at 1 (``ces_sram_sem.sv:10``)
  reads the record at the oldest tag in every idle cycle, which shows on
  ``sem_addr`` while ``sem_valid`` is low; ``+test=backpressure`` checks
  that the idle semaphore port keeps the last write.

Survivors that no port can show
  - The count register file's write clock inverted (``ces_sram_cnt.sv:12``):
    the word is written at the falling edge of the update's write cycle
    from registered enable, address and data, so the same word is written.
    Only a read of the same word at the next rising edge could see the
    difference, and that read is always the next update of the same
    transfer, whose data the bypass registers replace.
  - The TLB macro enable stuck at 1 (``ces_sram_tlb.sv:10``): the write
    enable is unchanged, so it only adds reads, which reach the lookup
    result registers in cycles in which ``lk_rsp_valid`` is low, and no
    chunker takes a result then.
  - The refill's stored write permission (``ces_tlb.sv:650``, the load of
    ``refill_write_ok_q``): the bit is read back only into
    ``lookup_write_ok_q``, which no logic reads before revision B. The bench
    of revision B catches it (``+test=translation`` and ``+test=faults`` on
    the patched design, the mutant also forced to 0, 1 and inverted by
    hand).

  For these three, every output was compared at every rising edge between
  the design and the mutant over all runs of the bench, and three more runs
  from random start states: no output differed.

Not covered
  The drain case relies on every instance behaving alike, so it catches
  faults that touch one instance only, and it must run first in its run,
  while every arbiter credit is as reset left it. Started from all ones
  (``+verilator+rand+reset+1``), the RTL assertion ``lookup_takes_one_cycle``
  of ``ces_tlb.sv`` fails at 1 ns, before reset has acted, since its
  ``$past`` terms read the start state; the sign-off bench starts from zeros
  and the netlists carry no assertions.
