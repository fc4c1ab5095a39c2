# Every DFFHQN flip-flop becomes the SDFH scan flip-flop of the same drive.
# The masters differ in their pin count, so dbInst swapMaster refuses them:
# each flop is recreated under its own name and its nets are moved across.
# SE joins scan_en here; SI stays open until the chains are stitched after
# global placement.
proc scan_swap_flops { } {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # the register held through the floorplan step is swapped like the others
  foreach inst [$block getInsts] {
    if { [string match "u_tlb.lookup_write_ok_q*" [$inst getName]] } {
      $inst setDoNotTouch 0
    }
  }
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_${suffix}"]
    if { $scan_master == "NULL" } {
      lappend kept $master_name
      continue
    }

    # nets of the plain flop
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    incr swapped
  }

  if { [llength $kept] > 0 } {
    utl::warn FLW 910 "flops without a scan twin: [lsort -unique $kept]"
  }
  puts "Scan swap: $swapped flip-flops replaced by SDFH"
  return $swapped
}

scan_swap_flops
