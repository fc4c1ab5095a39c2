Run signoff-revc-7ebeb11: sign-off of revision C in metal
=========================================================

Run
  ``make revc-layout`` in the project's build folder on commit ``7ebeb11``,
  from the grade's final database as ``make grade-layout`` rebuilt it, then
  ``signoff run signoff/kladno_ces_1ghz_eco.toml -j 8 --record``, 27
  minutes. The ``[frozen]`` table compares the final layout with the grade's
  final DEF and keeps ``base_layers``, ``pins``, ``pin_order`` and
  ``outline``, with no exception.

Verdict
  .. code-block:: text

     PASS  frozen       4 of 4 items passed, 181 s
     PASS  electrical   13 of 13 items passed, 204 s
     PASS  slack        36 of 36 items passed, 208 s
     PASS  bench        15 of 15 items passed, 234 s
     PASS  rtl          6 of 6 items passed, 258 s
     PASS  equiv        6 of 6 items passed, 260 s
     PASS  lvs          7 of 7 items passed, 318 s
     PASS  coverage     3 of 3 items passed, 658 s
     PASS  routing      5 of 5 items passed, 1019 s
     PASS  clocks       10 of 10 items passed, 1217 s
     PASS  drc          3 of 3 items passed, 1429 s
     PASS  mutants      2 of 2 items passed, 1457 s
     PASS  goals        7 of 7 items passed, 0 s
     PASS  faults       2 of 2 items passed, 182 s
     N/A   record       22 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
  - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``: 0;
    ``nets_rerouted``: 67; goal ``metal_only_cell_changes`` 0 (at most 0).
  - Setup +9.5 ps at SS (``u_tlb.rsp_pin_q[31]``), hold +22.5 / +12.9 /
    +1.1 ps at SS / TT / FF, shift setup +6,455 ps.
  - Port registers from the mean arrival 32.6 ps at SS (MMU pin registers).
  - 52,738 synthesized cells; 61,062 placed with the 318 spare and tie
    cells; IR drop 2.36%, power 110.0 mW (estimates).
  - Bench 2.000 cycles a chunk, share error 0.687%, 8 and 5 cycles;
    coverage 99.73% of lines and 99.69% of branches; mutants 28 of 30 and
    20 of 20; both planted faults (read check removed, read check on the
    destination) caught by ``+test=translation``.

Change (``make revc-report``)
  13 of 252 spares used, all in the TLB island (AND2x2, AO21x1, AO22x1,
  AO32x1, NOR2x1, OR2x4 as a buffer, OA222x2 twice, OR2x2 twice, INVx1 three
  times); 8 of the 12 gates that the change leaves without loads used
  again; 61 nets routed again, with 225, 358, 497, 531, 192 and 84 um of
  wire on M2 to M7. The router's check of the whole block after the route
  finds no violation.

Timing before and after (``make revc-classes``, one corner a session)
  .. code-block:: text

     worst slack, ps                     setup at SS           hold at FF
     endpoints                     before      after    before      after
     MMU input pin registers          9.0        9.5       1.3        1.1
     TLB result registers            58.1       55.3      10.0       10.0
     TLB macro inputs                60.1       27.3      56.5       56.6
     TLB fault registers            116.7      116.6      13.1       13.1
     fault queue                    183.2      173.6      18.6       18.5
     fault port registers           142.1      142.2      14.6       14.4
     output ports                    76.9       76.4      44.8       44.9
     all others                      14.8       15.3       7.4        7.3

  ``make revc-correlation``: on the 70 MMU input pin register endpoints the
  flow's slack equals this run's at SS (setup) and FF (hold), 0.00 ps apart;
  ``make revc-correlation-bad`` (FF against SS) fails as it must.

Own checks (``make revc-own-checks``)
  Scan flush 64 of 64 chains; four-state reset check 16 of 16.

Views (``make revc-views revc-views-check``)
  GDS, netlist, SPEF, Liberty and plain SDC of each mode and corner in
  ``build/views/revc``; the six SDC files load in a plain timing session
  and their four worst slacks agree with this run's within 2.5 ps (setup
  at SS 7.1 against 9.5 ps), 11 minutes.
