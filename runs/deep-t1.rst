Run deep-t1: the deep-queue derivative's first layout
=====================================================

Change
  The low-power derivative's function with 256-entry queues in
  ``fakeram7_256x256`` macros (``deep/rtl.patch``), its outline derived at
  52% (317.520 x 211.680 um core, die 69,470.8 um2) and the plan of
  KLADNO-CES floorplan, Deep-queue derivative, after the plan's review
  (KLADNO-CES design review, Deep-queue derivative), with the review's
  fixes: the derivative's constraints (the released ones with the queue
  macro's name in their list of single-view macros), synthesized again
  (53,083 cells). Layout inputs of commit ``c555ceb`` (the tree's skew
  bound of 35 ps, below); ``2a43043`` changes only the bench list, the
  sign-off configuration's macro list and ``make signoff``, and its clean
  clone rebuilt the same final DEF (SHA-256 ``88f3540e...``).

Run
  ``make deep-place``, two trials of the tree step alone on the placed
  database (skew bounds of 25 and 35 ps, each followed by the flow's
  post-tree hook and the project's clock report at SS with placement
  parasitics), ``make deep-layout`` (4 threads), then ``signoff run
  signoff/kladno_ces_deep.toml --only logic,layout,decks,timing`` through
  ``scripts/signoff_lanes.sh`` (one lane, 12 threads, ``--out
  build/scratch/deep_t1``), and on the final layout ``make deep-band``,
  ``deep-congestion``, ``deep-classes``, ``deep-queue-read``,
  ``deep-tlb-path``, ``deep-gate-report``, ``deep-clock-report``,
  ``tree-report`` and ``deep/drop_map.py`` on the run's folder.

  .. list-table::
     :header-rows: 1

     * - Stage
       - Figure
     * - Synthesis
       - 53,083 cells (53,069 by sign-off's count), 13,131 flip-flops, 128
         clock gates (16 of them the macros')
     * - Placement
       - place check 11 of 11 (``--plan deep``); 54.42% of the core; the
         band under the queue rows 48.2%, the west column 14.4%, the east
         region 23.5%, the queue channels 29.3% and 51.0%
         (``make deep-band``)
     * - Clock tree, skew bound 25 ps (trial)
       - 1,351 clock buffers, path depth 10 to 14, 941 hold buffers;
         insertion 474.7 ps, skew 24.3 ps, setup +15.8 ps at SS
     * - Clock tree, skew bound 35 ps (taken)
       - 835 clock buffers, path depth 8 to 10, 791 hold buffers;
         insertion 424.3 ps, skew 27.4 ps, setup +22.3 ps at SS
     * - Global route
       - 175 tracks over capacity on 169 gcell edges (low-power derivative
         125, compact 193); by region of the plan: the band 56 gcells (none
         in its lowest 5 um by the engine pins), queue channel 1 with its
         halos 18, the seam and halos of the queue block 79, channel 0 with
         its halos 4, the north strip 0 (``make deep-congestion``)
     * - Detailed route
       - 0 violations
     * - Final netlist
       - 61,796 cells and 730 spare cells; 835 clock buffers, 826 hold
         buffers; 54.71% of the core; SLVT 6.6%; the band 49.3%
     * - Sign-off (logic, layout, decks, timing)
       - 21 of 22 passed, ``frozen`` failed: sign-off read the frozen
         design's final layout with the derivative's macros alone, which
         lack release 1.0's ``fakeram7_64x256`` (listed since; ``frozen``
         then passed, ``build/scratch/deep_frozen``); setup +63.6 ps at SS;
         hold +21.0 / +15.2 / +5.4 ps at SS / TT / FF; IR drop 1.35% on
         VDD, 1.12% on VSS; power 115.15 mW; 1,151 s, peak 25.1 GB of its
         own, 27.0 GB for the machine

Reading
  The queue reads: at SS by the flow's extraction (``make
  deep-queue-read``), the upper row's reads have 161.3 to 175.5 ps of
  setup slack and the lower row's 243.8 to 316.6 ps; the worst runs from
  queue 0's read data to instance 3's cursor (``dst_q``). The worst paths
  of the block are the chunkers' address registers (+55.7 ps in the flow,
  +63.6 ps at sign-off), as in the low-power derivative. The TLB lookup
  keeps +274.5 ps (``lookup_ppn_q``) and +341.2 ps (``lookup_write_ok_q``),
  the flow's extraction. Each macro clock pin is behind its own gate, the
  farthest 9.9 um from its pin. The clock report after routing: insertion
  424.9 / 317.9 / 256.9 ps at SS / TT / FF, register skew 28.0 / 25.7 /
  26.6 ps, macros ahead of their earliest driving register by 17.6 / 12.6
  / 9.9 ps.

  The static drop peaks at 9.42 mV on VDD in the north strip over queue
  channel 1 (x 178 to 180 um, y 192 to 194 um) and 7.83 mV on VSS at
  ``u_cnt_ram[1]``, the queue channels and the strip standing out in the
  map (``runs/kladno_ces_deep_drop.png``, from the recorded run); the 72 mW
  of queue macro estimates did not make the block's worst drop.

  The layout was taken unchanged, with the sign-off configuration's macro
  list, to the recorded run ``signoff-deep-2a43043``.
