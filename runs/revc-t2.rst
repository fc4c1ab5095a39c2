Run revc-t2: the queue encoding, freed gates and mapping by time
================================================================

Run
  ``make revc-layout`` on the working tree after commit ``43ca06c`` (RTL:
  the queue keeps bits 1 and 0 of each code, the port register's bit 2 for
  code 4), with ``revc/spares.py`` grouping the gates by their new nets,
  mapping each group against the grade's arrival and required times onto
  the cells within reach (spares and freed gates, a cell serving any kind
  that it computes with inputs tied together), and buffering a net of three
  or more far loads through a spare; then ``signoff run
  signoff/kladno_ces_1ghz_eco.toml --only slack,electrical``
  (``--out build/revc/try7``), and later ``--only equiv``.

Result
  .. code-block:: text

     PASS  electrical   13 of 13 items passed
     PASS  slack        36 of 36 items passed
     figures: setup_slack_ns=0.009503 hold_slack_ns=0.001121

  13 spares (all in the TLB island) and 8 freed gates. The full run that
  followed (``build/signoff/kladno_ces_1ghz_eco`` on commit ``43ca06c``)
  ended its ``equiv`` check with an error: "8 of 13083 registers' next
  states are undecided: u_cpl.fault_entry[105], [160], [215], [270],
  [325], [380], [435], [50]". These are bit 2 of the eight queue entries:
  revision C no longer reads them, so synthesis dropped them from its
  netlist, while the layout, which a metal change cannot take cells out of,
  keeps them.

Decision
  Mark the queue as kept in the RTL, so that the signed-off netlist has
  those registers (``(* keep *)`` on ``fault_entry``).
