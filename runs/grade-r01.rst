Run grade-r01: revision B at 1.000 ns with the frozen design's layout settings
=============================================================================

Run
  Commit ``95232a3``: revision B's RTL (the frozen RTL with the
  write-permission patch) synthesized at 1.000 ns with the grade's
  constraints, laid out with the frozen design's floorplan, grid, scan and
  clock tree settings (``make grade-eco``, 8 threads), then
  ``signoff run signoff/kladno_ces_1ghz.toml --only slack,electrical``.

Figures
  Synthesis gave 53,364 cells (52,390 at 1.176 ns), 14.7% SLVT, every class
  positive with an ideal clock and no wires. Placed timing at SS was
  positive after the placement's repair. Sign-off, by class of path (setup
  at SS, endpoints under 40 ps of slack):

  .. code-block:: text

     3.1    33 mmu_rsp_data[*] -> u_tlb.rsp_pin_q[*]
     5.8     3 mmu_req_ready -> u_tlb.mmu_req_miss_id_q[*]
     6.2    27 mmu_req_ready -> u_tlb.mmu_req_vpn_q[*]
     6.7    27 mmu_req_ready -> u_tlb.mmu_req_base_q[*]
     12.3    1 sem_ready -> u_cpl.sem_data[*]
     24.8   14 gen_engine[*].u_arb.pick_inst_q[*] -> gen_engine[*].u_arb.deficit_q[*]
     33.2   10 u_cpl.gen_inst[*].oldest_q[*] -> u_cpl.gen_sem[*].u_sem_ram.u_macro/addr_in[*]

  Only 122 setup endpoints lie under 40 ps; the chunker's address
  arithmetic (+41.6 ps), the timestamp counter (+81.3 ps), the stop bits
  into the TLB address (+50.4 ps) and the TLB result registers (+225.1 ps)
  are closed by the layout's sizing. Hold failed on the MMU response pin
  registers at every corner:

  .. code-block:: text

     fail hold/func/SS: -0.001901 ns, mmu_rsp_data[21] to u_tlb.rsp_pin_q[21]; 3 of 28864 endpoints miss
     fail hold/func/TT: -0.01079 ns, mmu_rsp_data[21] to u_tlb.rsp_pin_q[21]; 8 of 28864 endpoints miss
     fail hold/func/FF: -0.015481 ns, mmu_rsp_data[27] to u_tlb.rsp_pin_q[27]; 74 of 28864 endpoints miss

Hold buffers
  ``make grade-hold-buffers`` on the final database: 3,379 hold buffers,
  whose chains end at 2,653 scan inputs, 356 D pins and 26 other pins. Of
  the scan links behind them, 2,612 join flip-flops on two different clock
  leaf nets and 2 on one: the chains, cut by location before the tree was
  built, cross leaves at most links, and each crossing whose launch leaf is
  early needs delay. The frozen design's final database shows the same
  (2,101 buffers, 1,398 chains at scan inputs, 1,359 of their links across
  leaves).

Decisions
  The timing plan of the grade (KLADNO-CES specification, The 1 GHz grade)
  was written from these classes; the review of it is G-1 to G-6 of the
  design review. The scan chains are regrouped by clock leaf after the tree
  (trial ``grade-t1``).
