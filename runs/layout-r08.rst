Run layout-r08: first whole sign-off
====================================

Run
  ``make signoff`` on layout-r08 (26 minutes at 8 jobs).

Seen
  .. code-block:: text

     FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 42 pins over; worst u_ingress.gen_config[2].u_base_gate.u_icg/SE
             0.3507 ns (at most 0.32)
     FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.001093 ns (at least 0), u_ingress.pin_data[209]$_DFF_P_/QN
             to u_dq.gen_queue[3].u_dq_ram.u_macro/wd_in[209]; 1 of 28836 endpoints miss

  The flow's own extraction read +2.0 ps on the worst hold end. An earlier
  subset had also failed ``port_buffers`` on ``scan_out[3]`` and
  ``scan_out[7]``, which layout-r08 mended.

Diagnosis
  The functional SDC holds ``scan_en`` at 0, and the timer then gives its
  nets no slew, so no repair step saw the scan enable tree; the SE pins of
  42 clock gates reached 350 ps at SS. Sign-off reads hold about 3 ps worse
  than the flow's extraction. The scan stitch hangs a chain's output port on
  a net that also drives logic, so some ports had no buffer of their own.

Fix
  ``repair_design_scan_enable`` (``flow/repair.tcl``) repairs the design
  with the case analysis lifted, after the tree and before global routing;
  ``flow/port_buffers.tcl`` gives each such output port a buffer; the hold
  margin is 6 ps; ``make eco`` runs one round on the extracted layout while
  an end is within the margins.
