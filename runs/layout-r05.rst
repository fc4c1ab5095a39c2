Run layout-r05 and layout-r06: router violations at the count macro's pins
==========================================================================

Run
  ``make final``, first detailed route.

Seen
  244 violations left after the router's last pass, all on M4 between
  x = 261.8 and 262 um, y = 90 to 130 um: shorts, metal spacing, end-of-line
  and corner spacing between signal wires and VDD or VSS. That is the west
  edge of ``u_cpl.gen_cnt[1].u_cnt_ram.u_macro`` (R0, pins facing west). The
  final report then stopped on 61 faults of the extraction.

Diagnosis
  The register file's pins are 24 nm squares on M4 at its edge, on the same
  rows as its supply stripes, which begin 24 nm inside the pins. The router
  reaches each pin through a via to M5 on the nearest M5 track and extends
  the M4 under the via towards +x for minimum area. At the west-facing macro
  an M5 track (x = 261.804) lies inside the pin column (261.802 to 261.826),
  so the extension ran onto the stripes; at the east-facing twin the track
  lies 10 nm outside the pins and the extension points away from the macro.
  Trials: moving the macro so that a track lay in the middle of the pins
  gave 489 violations; 36 nm west, with the track outside, gave none.

Fix
  ``flow/macro_pin_access.tcl`` (before global routing) blocks M5 over a
  macro's pin column where an M5 track lies inside it and a supply stripe
  begins within one pitch; the router then takes the track outside. It
  applies to the west-facing count macro and both semaphore macros. The
  block is not written to the final DEF.

After
  layout-r06: no violations after the router's last pass; the final report ran.
