Run lp-t1: the low-power derivative's first layout
==================================================

Change
  The compact derivative's layout stages with a clock gate (the kit's
  ``ICGx8DC``) in front of each of the 16 macro clock pins (``lp/rtl.patch``
  after the plan's review, KLADNO-CES design review, Low-power derivative),
  the gates moved beside their pins after global placement, and the
  macros' clock lead asked of the macro pins behind the gates, as in
  release 1.0. Layout inputs of commit ``cade01d``.

Run
  ``make lp-layout`` (8 threads; the final DEF is the same at the default
  thread count, run ``signoff-lp-4899bf4``), then ``make lp-gate-report``
  on the placed and clock-tree stages, ``make lp-clock-report
  REPORT_STAGE=4_cts REPORT_PARASITICS=placement``, and ``signoff run
  signoff/kladno_ces_lp.toml`` through ``scripts/signoff_lanes.sh`` (one
  lane, 7 threads) in ``build/signoff/kladno_ces_lp``.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Synthesis
       - 52,282 cells, 128 clock gates (16 of them the macros'); 52,268 by
         sign-off's count
     * - Placement
       - 63.38% of the core; each macro clock pin behind a gate of its own,
         the farthest gate 11.4 um from its pin (``u_sem_ram[1]``, in the
         semaphore channel), the others 2.7 to 9.5 um
     * - Clock tree (placement parasitics)
       - the tree puts one BUFx12 behind each macro gate; the macro pins
         lead their driving registers' mean by 42.0 to 57.6 ps at SS
         (ahead of the earliest by 33.2 ps), 23.7 ps and 15.4 ps at TT and
         FF at the least; skew 26.1 ps at SS; setup +37.7 ps, hold +27.1 /
         +16.2 / +9.0 ps at SS / TT / FF; 834 hold buffers
     * - Global route
       - 125 tracks over capacity (the compact's 193)
     * - Detailed route
       - 0 violations
     * - Final netlist
       - 60,927 cells and 730 spare cells; 1,320 clock buffers (the
         compact's 799: more leaves behind the register gates), 870 hold
         buffers; 64.23% of the core; SLVT 4.2%
     * - Sign-off
       - 30 passed, ``record`` failed (no recorded row yet); setup +58.6 ps;
         hold +23.6 / +13.3 / +3.7 ps; IR drop 1.79%; power 66.79 mW

Reading
  The power is 66.79 mW against the compact's 94.04 mW (-29.0%), within
  the goal of 70.5 mW by 3.7 mW: the macros' own views fall from 38.45 to
  11.06 mW, the rest moves by less than 0.2 mW (the clock class +0.14 mW).
  The saving is the expected 27.4 mW. Every check but the record passed,
  so the layout was taken unchanged to the recorded run
  ``signoff-lp-4899bf4``. The hold slack at FF (+3.7 ps) is the compact's
  +7.0 ps less about 3 ps.

.. image:: lp-t1.png

The picture (``make lp-trial-picture TRIAL=t1``) colours the placed cells
by unit and frames the 16 macro clock gates in red.
