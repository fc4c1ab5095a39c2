Run grade-t4: setup repair at placement
=======================================

Cause
  With the RTL change of the MMU request port (commit ``aef8c97``), the
  request registers load only while no request is offered, and the placer
  no longer pulls them towards ``mmu_req_ready``. Placed timing at SS
  (``make grade-classes CLASSES_STAGE=3_place``) then missed the grade's
  target of 5% of the period:

  .. code-block:: text

     SS: 9 setup endpoints under 50 ps, WNS -58.8 ps, TNS -0.1 ns
     -58.8   3  u_tlb.mmu_req_vpn_q[*] -> mmu_req_data[*]

  The worst path is an x1 scan flip-flop whose QN drives its output
  inverter and its chain neighbour's scan input: 137 ps from clock to QN
  with a 133 ps slew, against 200 ps left inside the block.

Fix
  One setup repair after detailed placement on the placement's wire
  estimates (``grade_1ghz/flow/detail_place.tcl``).

Run
  The grade's flow of commit ``bc4a404`` with that hook added, 8 threads,
  in a trial folder; ``signoff run ... --only slack,electrical``.

  .. list-table::
     :header-rows: 1

     * - Figure
       - ``grade-t3``
       - This run
     * - Placed WNS at SS, ideal clock (ps)
       - -58.8
       - 0 (no endpoint under 31.9 ps)
     * - Sign-off setup WNS at SS (ps)
       - +3.9
       - +13.6
     * - Sign-off hold WNS at FF (ps)
       - +1.6
       - -1.9 (5 MMU response pin registers)
     * - Cells (spare cells apart), cell area
       - 60,414, 9,453.9 um2
       - 59,882, 9,188.2 um2

  The electrical check failed: the repair had removed the input buffer of
  ``eng_cpl_valid[1]``, and sign-off asks for a buffer at every port. The
  repair now runs with ``-skip_buffer_removal``. The hold miss is the MMU
  window of review row G-1 again (runs ``grade-t5`` to ``grade-t13``).
