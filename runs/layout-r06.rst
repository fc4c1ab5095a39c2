Run layout-r06 and layout-r07: estimates against extraction
===========================================================

Run
  ``make final`` (layout-r06), then the clock report on the extracted layout and a
  sign-off subset (slack, clocks, electrical).

Seen
  The repairs saw hold met at every corner, but on the extracted layout hold
  missed at FF by up to 8.0 ps (TNS -23.1 ps), all at the queue macros'
  write data inputs, for example ``u_ingress.pin_data[243]`` to
  ``u_dq.gen_queue[2].u_dq_ram.u_macro/wd_in[243]``. Sign-off read:

  .. code-block:: text

     fail hold/func/FF: -0.009164 ns (at least 0), u_ingress.pin_data[243]$_DFF_P_/QN
          to u_dq.gen_queue[2].u_dq_ram.u_macro/wd_in[243]; 11 of 28836 endpoints miss

  The macros were then clocked 17 to 27 ps after their earliest driving
  register.

Diagnosis
  The repairs timed on the per-layer RC values, which put the clock tree
  about 30 ps later at SS than the extraction and shifted its branches by
  different amounts, so the macros' place in the tree was misjudged.

Fix
  From the tree step on, estimates follow the kit's extraction rules
  (``flow/extraction_rc.tcl``, set through ``LAYER_PARASITICS_FILE`` by
  ``flow/flow.mk``).

After
  layout-r07: hold met at every corner on the extracted layout (FF +0.5 ps), setup
  +33.4 ps at SS, 924 hold buffers. The global-route estimate of setup
  (+30.3 ps at SS) now lies within 3 ps of the extracted value.
