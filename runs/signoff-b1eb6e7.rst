Run signoff-b1eb6e7: the frozen design from a clean clone, SIGNOFF PASS
=======================================================================

The run is a clean clone of commit ``b1eb6e7``, the RTL freeze, beside the
locked limits (the clone was made when the same tree carried the hash
``4d22611``, before an earlier commit message was reworded): ``make eco FLOW_THREADS=6`` from synthesis to the ECO round
(3 min 40 s), ``make views``, ``make clock-report``, then ``signoff run
signoff/kladno_ces.toml -j 8 --record`` (27 min). It is the first layout of
the RTL with the TLB's one-answer rule for MMU responses and the completion
unit's wait for the fault report, and of the floorplan hook that holds
``u_tlb.lookup_write_ok_q`` (design review DR-11).

Verdict::

    SIGNOFF PASS kladno_ces: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - 31.5 / 146.6 / 196.9 ps
   * - Hold slack, ``func``, SS / TT / FF
     - 17.6 / 10.7 / 4.4 ps
   * - Setup slack, ``shift``, SS
     - 6,371 ps
   * - Clock insertion at SS, skew, slew
     - 340 ps, 23.2 ps, 31.2 ps
   * - Port register skew from the mean arrival
     - 10.2 ps
   * - Static IR drop
     - 1.78% (12.5 mV), estimate
   * - Power, workload run
     - 92.4 mW, of which 81.5 mW the macros' estimates
   * - Cells synthesized / placed
     - 52,376 / 60,452
   * - Cell area, utilisation
     - 9,370 um2, 55.8% of a 268.11 x 178.74 um core
   * - Wire length, vias
     - 633,629 um, 660,634
   * - Router violations, DRC violations
     - 0, 0
   * - Coverage, lines / branches
     - 99.2% / 99.1%
   * - Mutants caught, all / control
     - 27 of 30 / 18 of 20

The flow's own clock report (``make clock-report``) reads, at SS, TT and
FF, an insertion delay of 338, 253 and 204 ps, a skew of 21.5, 17.0 and
17.4 ps, the macros clocked 30.8, 20.9 and 15.2 ps ahead of the flip-flops
that drive them, and 1,356 hold buffers. ``make tlb-path`` gives the TLB
lookup 319.6 ps of setup slack at SS from the macro outputs to the result
registers, and ``lookup_write_ok_q`` 444.9 ps.

The macros' timing views are typical only and their power is the
requirements' estimate, so paths through them, the power and the IR drop
are estimates. The surviving mutants are a register-file write clock
inverted, two macro enables stuck at one, the refill's write permission
(nothing reads it before the write-permission check) and one cycle of the
drain's view of a count event in its last stage.

Global routing ended with 138 tracks of overflow on 136 gcell edges, all
cleared by the detailed router. Not run: a parent's timing against the
views, and a release run (``--release``).
