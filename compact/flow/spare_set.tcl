# The compact derivative's spare set, one list for every island (KLADNO-CES
# floorplan, Compact derivative, Spare cells). It holds the 1 GHz grade's
# set, which is each kind of logic cell of the revision B change at a third
# of its count there, and adds what revision C found missing (KLADNO-CES
# floorplan, What the spare set can and cannot take): AO22 and OA222 for
# two-way multiplexers, NAND2 and NOR2 beside the inverters, and a BUFx8.
# COMPACT_SPARE_FLOPS flip-flops join each island: DFFHQNx1, the synthesized
# flip-flop before the scan swap, with its clock tied low like its data, so
# that no chain holds it and the clock tree does not clock it; sign-off
# takes such a register as tied, with no entry (KLADNO-CES floorplan,
# Compact derivative, Spare cells).
set ::spare_set {
  INVx1 9
  OA332x1 9
  AND3x1 4
  OR2x2 4
  OA222x2 6
  OAI22x1 3
  AND2x2 1
  AO32x1 1
  NOR2x1 4
  NAND2x1 4
  AO21x1 1
  OR2x4 1
  INVx3 1
  AO22x1 6
  AO332x1 1
  OR5x1 1
  BUFx8 1
}
set ::spare_flop_master DFFHQNx1_ASAP7_75t_R
set ::spare_tie_inputs 16

# Islands by the logic that a late change is most likely to touch: the
# TLB's lookup registers; the tag compare at each TLB macro's readers, since
# the two macros' pins face apart across the step; the fault queue and the
# fault port; the chunkers in pairs; and the completion unit's two parts,
# the retirement state by the semaphore and count macros and the engine
# completion queues by the chunkers. A pattern list of the form
# {readers NAME} stands for the standard cells that read the outputs of the
# macro instance NAME.
set ::spare_islands [list \
  tlb [list "u_tlb.lookup_*_q*"] \
  tag_compare_0 [list readers "u_tlb.gen_ram\\\[0\\\].u_tlb_ram.u_macro"] \
  tag_compare_1 [list readers "u_tlb.gen_ram\\\[1\\\].u_tlb_ram.u_macro"] \
  fault_queue [list "u_cpl.fault_*" "u_cpl.flt_*"] \
  chunkers_01 [list "gen_engine\\\[0\\\].u_chunker.*" "gen_engine\\\[1\\\].u_chunker.*"] \
  chunkers_23 [list "gen_engine\\\[2\\\].u_chunker.*" "gen_engine\\\[3\\\].u_chunker.*"] \
  chunkers_45 [list "gen_engine\\\[4\\\].u_chunker.*" "gen_engine\\\[5\\\].u_chunker.*"] \
  chunkers_67 [list "gen_engine\\\[6\\\].u_chunker.*" "gen_engine\\\[7\\\].u_chunker.*"] \
  retirement [list "u_cpl.retire_*" "u_cpl.record_*" "u_cpl.prev_*" "u_cpl.sem_*" "u_cpl.inval_*"] \
  completion_queues [list "u_cpl.gen_cpl_queue*" "u_cpl.pin_cpl*" "u_cpl.pin_valid*"]]

# area of the whole spare set in um2, ties included, for the outline
proc spare_set_area { } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set inputs 0
  dict for {kind count} $::spare_set {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    if { $master == "NULL" } {
      utl::error FLW 951 "spare cell ${kind}_ASAP7_75t_R not in the library"
    }
    set area [expr { $area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" } {
        incr inputs $count
      }
    }
  }
  set flops [spare_flop_count]
  if { $flops > 0 } {
    set master [[ord::get_db] findMaster $::spare_flop_master]
    set area [expr { $area + $flops * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    incr inputs [expr { 2 * $flops }]
  }
  set tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set ties [expr { int(ceil(double($inputs) / $::spare_tie_inputs)) + 1 }]
  set area [expr { $area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu * $dbu) }]
  return [expr { $area * [llength [dict keys $::spare_islands]] }]
}

proc spare_flop_count { } {
  if { [info exists ::env(COMPACT_SPARE_FLOPS)] && $::env(COMPACT_SPARE_FLOPS) != "" } {
    return $::env(COMPACT_SPARE_FLOPS)
  }
  return 0
}
