Run revc-t3: comparison against the netlist with the kept registers
===================================================================

Run
  ``make revc-layout`` with the kept queue registers, the comparison of
  ``eco/cones.py`` taken against that netlist (runs ``try9`` to ``try15``
  of ``build/revc``), each followed by ``signoff run
  signoff/kladno_ces_1ghz_eco.toml --only equiv,slack,electrical``. The
  mapping was tried with inputs expanded through their drivers one and two
  gates deep, with Liberty copies whose areas are the distance to the
  nearest cell of each kind, with both mappings tried and the one with more
  time to spare by gatesyn's estimate taken, and with buffers on nets with
  little slack.

Result
  ``equiv`` passed in every trial. Setup at SS missed in every one: the
  synthesis with the kept registers is built differently throughout, so
  the comparison mends the changed endpoints at other places, and the
  gates for the TLB result landed in the TLB island 30 to 50 um from the
  tag compare:

  .. code-block:: text

     try9   -322.5 ps  u_cpl.flt_code[2]        (fault port logic 70 um away)
     try11  -210.4 ps  u_cpl.fault_entry[49]
     try13   -70.4 ps  u_tlb.gen_ram[0].u_tlb_ram.u_macro/ce_in, 5 slew pins
     try15   -99.1 ps  u_tlb.gen_ram[0].u_tlb_ram.u_macro/ce_in

  Buffering nets with little slack through the TLB island (``try14``)
  made it worse: the buffers stand as far from the drivers as the gates.

Decision
  The signed-off netlist keeps the registers; the comparison takes a
  synthesis of the same RTL in which registers that nothing reads may go
  (the attribute removed in a copy), which gives run ``revc-t2``'s patch.
  Both netlists are syntheses of the same function with the grade's
  script; the eight bits stand in the layout untouched either way, and
  sign-off's ``equiv`` and ``rtl`` checks compare the final layout with the
  kept netlist and the RTL. The mapping keeps ``revc-t2``'s rules.
