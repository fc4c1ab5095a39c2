Run revc-route-bad: the two checks of revision C's route on bad inputs
=====================================================================

Run
  On the files of commit ``505a24f`` with the changes that this record
  comes with: a fault hook in ``revc/route.tcl``, which does nothing unless
  ``REVC_ROUTE_FAULT`` is set, and the target ``revc-route-bad`` in
  ``revc/revc.mk``. Other uncommitted changes in the tree lay outside what
  these targets run.

  1. ``make revc-layout``: revision C again from the grade's final database,
     with the hook in place and unset. The route step ran again (16 s) and
     printed the same three lines as before:

     .. code-block:: text

        REVC: 64187 nets held as 1320282 special shapes, 61 nets to route
        REVC: 64187 held nets released with their own wires
        REVC: the router's check finds no violation on the routed block

     The final DEF ``build/revc/flow/results/asap7/kladno_ces/base/6_final.def``
     has SHA-256
     ``4495debef8b162dff71aa7f8cf7b58176aafb4a3f95ededf1ee34350c2d1a922``,
     that of release 1.2 (run release-974a7d9).
  2. ``make revc-route-bad`` (30 s), which reproduces this record. It runs
     the real ``revc/route.tcl`` twice on the patched database that step 1
     wrote, ``build/revc/flow/results/asap7/kladno_ces/base/revc_1_patch.odb``
     (SHA-256 ``cd11ccfd195281fdd01cbdf909e360ade7f27b3819cc547eae10ad3113b4a0f4``),
     with its 61 changed nets, 4 threads, logs and reports in
     ``build/revc/route_bad``:

     - ``drop_wire``: after the route, the wire of the first held net
       (``_000001_``) is taken away and appended to the second
       (``_000002_``): one held net is left without wires, the other has
       other wires of another length.
     - ``short``: once the held nets are released and have passed their
       check, the second held net is given a copy of an M4 segment of the
       first, from (166535, 150960) to (166573, 150984) in database units.

     The target succeeds only if each run fails at its own check with the
     message below, the short run passes the check of the held wires
     first, the router's report names a short, and neither run writes a
     database.

Result
  .. code-block:: text

     drop_wire/route.log:Error: route.tcl, 106 REVC: 2 held nets have other wires after the route
     short/route.log:REVC: 64187 held nets released with their own wires
     short/route.log:Error: route.tcl, 141 REVC: the router's check finds violations on the routed block, see /work/main/build/revc/route_bad/short/revc_route_check.rpt
     revc-route-bad: each check of revc/route.tcl fails on its bad case

  The check of the held wires counts both nets: the one without a wire, and
  the one with a wire of another length, which only the comparison of
  lengths finds. The router's check reports 7 violations, all between the
  two nets or on the copied segment: the short itself (``Short``, net
  ``_000001_`` against ``_000002_`` on M4), 4 end-of-line spacings
  (``Lef58EolKeepOut``), 1 minimum area and 1 dead end.

Decision
  Both checks of ``revc/route.tcl`` have been seen to fail on a bad input.
  ``make revc-route-bad`` stays as their bad case.
