Run signoff-compact-7469017: sign-off of the compact derivative
===============================================================

Run
  ``make compact-layout`` in the project's build folder on commit
  ``7469017`` (the flow's default of 4 threads), then ``signoff run
  signoff/kladno_ces_compact.toml -j 7 --record`` through
  ``scripts/signoff_lanes.sh``, 1,528 s, beside the release run of the four
  released designs. The ``[frozen]`` table compares the final layout's pin
  order with the frozen design's final DEF. The final DEF's SHA-256 is
  ``94e38b39...3ff24``.

Verdict
  .. code-block:: text

     N/A   rebuilt      no [[rebuilt]] view is listed
     PASS  lock         3 of 3 items passed, 0 s
     N/A   antenna      the kit has no antenna rules
     PASS  placement    4 of 4 items passed, 36 s
     PASS  grid         7 of 7 items passed, 48 s
     PASS  size         2 of 2 items passed, 56 s
     PASS  structure    7 of 7 items passed, 69 s
     PASS  design       14 of 14 items passed, 124 s
     PASS  frozen       1 of 1 items passed, 129 s
     PASS  parasitics   3 of 3 items passed, 184 s
     PASS  electrical   13 of 13 items passed, 185 s
     PASS  slack        36 of 36 items passed, 190 s
     PASS  corners      11 of 11 items passed, 200 s
     PASS  lvs          7 of 7 items passed, 239 s
     PASS  equiv        6 of 6 items passed, 286 s
     PASS  crossings    2 of 2 items passed, 357 s
     PASS  bench        15 of 15 items passed, 522 s
     PASS  routing      5 of 5 items passed, 634 s
     PASS  rtl          6 of 6 items passed, 759 s
     PASS  coverage     3 of 3 items passed, 913 s
     PASS  macros       19 of 19 items passed, 1042 s
     PASS  power        3 of 3 items passed, 1042 s
     PASS  exceptions   3 of 3 items passed, 1131 s
     PASS  clocks       10 of 10 items passed, 1132 s
     PASS  constrained  19 of 19 items passed, 1132 s
     PASS  sdc          20 of 20 items passed, 1133 s
     PASS  ir           2 of 2 items passed, 1166 s
     PASS  gatesim      24 of 24 items passed, 1209 s
     PASS  drc          3 of 3 items passed, 1294 s
     PASS  mutants      2 of 2 items passed, 1348 s
     N/A   levels       no macro is a hardened block with a gds and no netlist
     PASS  goals        5 of 5 items passed, 0 s
     PASS  faults       2 of 2 items passed, 165 s
     N/A   record       21 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS kladno_ces_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures
  - Die 254.232 x 171.180 um, 43,519.4 um2 (goal at most 43,850 um2),
    12.67% below release 1.0's 49,831.5 um2; core 250.128 x 166.860 um.
  - Utilisation (cells, taps and macros over the core): 59.95% at start
    (the floorplan step's derivation, spare cells included), 63.31% after
    placement (``make compact-place-check``), 63.91% after routing
    (``make compact-figures``; sign-off 63.9%).
  - Setup +51.5 ps at SS (``u_dq.gen_queue[6].bytes_q[0]`` to
    ``u_dq.count_ev[2]``), hold +17.4 / +14.9 / +7.0 ps at SS / TT / FF,
    shift setup +6,407 ps; port registers from the mean arrival 9.5 ps at
    SS (at most 58.8 ps); clock slew 37.0 ps.
  - 52,662 synthesized cells; 60,377 placed cells and 730 spare cells (20
    flip-flops) in the final layout; 850 hold buffers; SLVT 5.1% of the
    cells.
  - Static drop 2.21% on VDD and 2.32% on VSS (limit 3%), power 94.0 mW on
    the drawn workload (estimates: macro power is the requirements').
  - Global route 193 tracks over capacity on 191 edges, 0.2% of the die
    above 100%, tightest (165.3, 115.1) to (167.6, 117.4) um at 110%;
    detailed route and sign-off's routing check 0 violations; DRC 0.
  - Band under the queue rows 51.9% at placement and 53.0% after routing,
    72% of the cell area; queue channels 45 to 50% (``make compact-band``).
  - Bench 2.000 cycles a chunk, share error 0.687%, 8 and 5 cycles;
    coverage 99.73% of lines and 99.69% of branches; mutants 28 of 30 and
    20 of 20; both planted faults of the read check caught.
  - Memory: the run's own process tree peaked at 18.6 GB, the machine's use
    at 30.8 GB with the release run's other sign-off beside it.
