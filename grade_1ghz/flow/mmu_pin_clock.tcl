# The MMU port leaves 235 ps inside the block. With 5% of variation on the
# clock paths, setup at SS and hold at FF leave no data delay that meets
# both on the MMU input pin registers (KLADNO-CES design review, G-1). These
# registers are moved onto a clock branch of their own, fed from the tree
# net whose arrival puts them MMU_CLOCK_LEAD ps ahead of the registers' mean
# at SS, which moves the window towards hold.

proc mmu_clock_flops_from { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst findITerm CLK] != "NULL" && [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { $depth > 0 && [$inst findITerm CLK] == "NULL" && ![[$inst getMaster] isBlock] } {
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend found {*}[mmu_clock_flops_from [$output getNet] [expr { $depth - 1 }]]
      }
    }
  }
  return $found
}

proc mmu_clock_pin_registers { } {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getIoType] != "INPUT" || ![regexp {^mmu_(rsp_valid|rsp_data|req_ready)} $name] } {
      continue
    }
    if { [$bterm getNet] == "NULL" } {
      continue
    }
    lappend registers {*}[mmu_clock_flops_from [$bterm getNet] 3]
  }

  # registers behind a clock gate keep their branch
  set free {}
  foreach inst [lsort -unique $registers] {
    set net [[$inst findITerm CLK] getNet]
    if { $net != "NULL" && [string match "*_clk" [$net getName]] } {
      lappend free $inst
    }
  }
  return $free
}

proc mmu_clock_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc mmu_clock_mean { } {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm CLK] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set total [expr { $total + [mmu_clock_arrival $inst] }]
    incr count
  }
  return [expr { $total / $count }]
}

proc mmu_clock_branch { lead report } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set registers [mmu_clock_pin_registers]
  if { [llength $registers] == 0 } {
    utl::error FLW 970 "no MMU input pin registers found"
  }
  set mean [mmu_clock_mean]
  set target [expr { $mean - $lead }]
  set before {}
  set x 0
  set y 0
  foreach inst $registers {
    lappend before [mmu_clock_arrival $inst]
    set box [$inst getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr { $x / [llength $registers] }]
  set y [expr { $y / [llength $registers] }]

  # the branch buffer stands at the registers' centre
  set master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
  set buffer [odb::dbInst_create $block $master mmu_pin_clock_buffer]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block mmu_pin_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  set old_nets {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    lappend old_nets [$clock getNet]
    $clock disconnect
    $clock connect $branch
  }

  # candidate feeds: tree nets, tried from the nearest whose own arrival
  # leaves room for the branch buffer
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || $net == $branch } {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || ![string match "clkbuf*" [$driver getName]] || ![string match "*_clk" [$net getName]] } {
      continue
    }
    set box [$driver getBBox]
    set distance [expr { (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu) }]
    lappend candidates [list $distance $net]
  }
  set best ""
  set best_error 1e9
  set tried 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance net
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival 0.0
    foreach inst $registers {
      set arrival [expr { $arrival + [mmu_clock_arrival $inst] }]
    }
    set arrival [expr { $arrival / [llength $registers] }]
    set error [expr { abs($arrival - $target) }]
    if { $error < $best_error } {
      set best $net
      set best_error $error
      set best_arrival $arrival
      set best_distance $distance
    }
    [$buffer findITerm A] disconnect
    incr tried
    if { $tried >= 40 || $best_error < 3.0 } {
      break
    }
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement

  # leaf buffers left with no load
  set removed 0
  foreach net [lsort -unique $old_nets] {
    if { [llength [$net getITerms]] > 1 } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      odb::dbInst_destroy $inst
      incr removed
    }
    odb::dbNet_destroy $net
  }

  set stream [open $report w]
  puts $stream [format "registers %d, mean arrival %.1f ps, target %.1f ps (lead %s ps)" \
    [llength $registers] $mean $target $lead]
  puts $stream [format "before: %.1f to %.1f ps" [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
  puts $stream [format "fed from %s, %.0f um away, %d feeds tried: %.1f ps" \
    [$best getName] $best_distance $tried $best_arrival]
  puts $stream "idle leaf buffers removed: $removed"
  foreach inst $registers {
    puts $stream [format "  %-40s %.1f ps" [$inst getName] [mmu_clock_arrival $inst]]
  }
  close $stream
  puts "MMU pin clock: [llength $registers] registers fed from [$best getName] at [format %.1f $best_arrival] ps, mean [format %.1f $mean] ps"
}
