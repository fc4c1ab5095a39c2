Run revc-t1: first mapping of revision C onto the spare cells
=============================================================

Run
  ``make revc-layout`` on the working tree of commit ``ca76a91`` (revision C
  RTL of its first version: the fault queue stores code 4 in bit 2), with
  ``revc/spares.py`` mapping each gate of the comparison onto the spare kinds
  by count alone, then ``signoff run signoff/kladno_ces_1ghz_eco.toml
  --only frozen,equiv,structure,slack,electrical`` (``--out build/revc/try1``).

Result
  .. code-block:: text

     PASS  structure    7 of 7 items passed
     PASS  frozen       4 of 4 items passed
     PASS  equiv        6 of 6 items passed
     FAIL  electrical   slew/func/SS: 69 pins over; worst spare_chunkers_45_32/A2 0.7605 ns
     FAIL  slack        setup/func/SS: -0.44081 ns, u_cpl.gen_inst[7].stop_q to u_cpl.fault_entry[49]/D

  The change is in metal and equivalent, but 39 of the 252 spares were
  used, most of them for bit 2 of each of the eight fault queue entries
  (an inverter and an OAI22 each, since the islands hold only one AO32
  each), in the TLB and chunker islands 100 to 150 um from the queue,
  which no island is near.

Decision
  Keep code 4 out of the queue's bit 2: the queue stores bits 1 and 0, in
  which codes 1 to 3 differ and code 4 reads zero, and the port register
  sets bit 2 (``revc/rtl.patch``). Reuse the gates that the change leaves
  without loads, which stand where the old logic was.
