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

# The flow times SS and FF together: the latest arrival is SS's and the
# earliest FF's.
proc mmu_clock_arrival { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc mmu_clock_arrival_fast { inst } {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# branch buffer sizes, whose delays differ by a few ps
set ::mmu_clock_buffer_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# mean arrival at the registers with the branch fed from a net
proc mmu_clock_try { buffer net registers } {
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  set slow 0.0
  set fast 0.0
  foreach inst $registers {
    set slow [expr { $slow + [mmu_clock_arrival $inst] }]
    set fast [expr { $fast + [mmu_clock_arrival_fast $inst] }]
  }
  [$buffer findITerm A] disconnect
  return [list [expr { $slow / [llength $registers] }] [expr { $fast / [llength $registers] }]]
}

proc mmu_clock_mean { } {
  set total 0.0
  set total_fast 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm CLK] == "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match "ICG*" [[$inst getMaster] getName]] } {
      continue
    }
    set total [expr { $total + [mmu_clock_arrival $inst] }]
    set total_fast [expr { $total_fast + [mmu_clock_arrival_fast $inst] }]
    incr count
  }
  return [list [expr { $total / $count }] [expr { $total_fast / $count }]]
}

# With 5% of variation on the clock paths, setup at SS and hold at FF leave
# almost no data delay that meets both on the MMU input pin registers
# (KLADNO-CES design review, G-1). They are moved onto a clock branch of
# their own that leads the mean where a lead is worth most to the window.
proc mmu_clock_branch { lead report } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set registers [mmu_clock_pin_registers]
  if { [llength $registers] == 0 } {
    utl::error FLW 970 "no MMU input pin registers found"
  }
  lassign [mmu_clock_mean] mean mean_fast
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

  # Candidate feeds are the tree's nets. Each is ranked first by the mean
  # arrival at its own loads plus the branch's delay, measured once on the
  # nearest feed, and the best are then tried on the branch itself.
  # Sign-off bounds a port register's distance from the mean at 5% of the
  # period.
  set candidates {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" || $net == $branch || ![string match "*_clk" [$net getName]] } {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { $driver == "NULL" || ![string match "clkbuf*" [$driver getName]] || [llength $loads] == 0 } {
      continue
    }
    set arrival 0.0
    foreach load $loads {
      set arrival [expr { $arrival + [get_property [get_pins $load] arrival_max_rise] }]
    }
    set box [$driver getBBox]
    set distance [expr { (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu) }]
    lappend candidates [list $distance $net [expr { $arrival / [llength $loads] }] [$box xCenter] [$box yCenter]]
  }
  set candidates [lsort -real -index 0 $candidates]

  lassign [lindex $candidates 0] distance nearest own
  set offset [expr { [lindex [mmu_clock_try $buffer $nearest $registers] 0] - $own }]
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate distance net own feed_x feed_y
    lappend ranked [list [expr { abs($own + $offset - $target) + 0.05 * $distance }] $net $distance $feed_x $feed_y]
  }
  set best ""
  set tried 0

  # Each feed is tried with the buffer at the registers' centre and part of
  # the way towards the feed, and in three sizes: the wire's share before
  # and after the buffer and the buffer's drive each move the arrival by a
  # few ps. A lead of one ps at SS costs the data path 0.95 ps of setup
  # there, and one at FF gives it 1.05 ps of hold, worth about 2.4 ps at SS
  # in a delay cell. Of the feeds that lead the mean at SS by no more than
  # MMU_CLOCK_LEAD plus 1 ps, the one kept maximises 2.4 times the lead at
  # FF less 0.95 times the lead at SS: a long wire in the branch slows as
  # little from FF to SS as the data path's wires, and its lead at SS comes
  # without one at FF.
  set width [$master getWidth]
  set best_worth -1e9
  set feeds [dict create]
  foreach candidate [concat [lrange [lsort -real -index 0 $ranked] 0 29] [lrange $ranked 0 29]] {
    dict set feeds [[lindex $candidate 1] getName] $candidate
  }
  foreach candidate [dict values $feeds] {
    lassign $candidate score net distance feed_x feed_y
    foreach share {0.0 0.4 0.8} {
      set buffer_x [expr { int($x + $share * ($feed_x - $x)) - $width / 2 }]
      set buffer_y [expr { int($y + $share * ($feed_y - $y)) }]
      $buffer setLocation $buffer_x $buffer_y
      foreach size $::mmu_clock_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        lassign [mmu_clock_try $buffer $net $registers] arrival arrival_fast
        set fast_lead [expr { $mean_fast - $arrival_fast }]
        set worth [expr { 2.4 * $fast_lead - 0.95 * ($mean - $arrival) }]
        if { $arrival >= $target - 1.0 && $arrival <= $mean && $worth > $best_worth } {
          set best_worth $worth
          set best $net
          set best_size $size
          set best_place [list $buffer_x $buffer_y]
          set best_fast_lead $fast_lead
          set best_arrival $arrival
          set best_distance $distance
        }
        incr tried
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 971 "none of $tried tree nets clocks the MMU pin registers near $target ps"
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_size]
  $buffer setLocation {*}$best_place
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
  puts $stream [format "registers %d, mean arrival %.1f ps at SS and %.1f ps at FF, target %.1f ps at SS (lead %s ps)" \
    [llength $registers] $mean $mean_fast $target $lead]
  puts $stream [format "before: %.1f to %.1f ps" [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
  puts $stream [format "fed from %s through %s, %.0f um away, %d feeds, places and sizes tried: %.1f ps at SS, lead %.1f ps at FF" \
    [$best getName] $best_size $best_distance $tried $best_arrival $best_fast_lead]
  puts $stream "idle leaf buffers removed: $removed"
  foreach inst $registers {
    puts $stream [format "  %-40s %.1f ps" [$inst getName] [mmu_clock_arrival $inst]]
  }
  close $stream
  puts "MMU pin clock: [llength $registers] registers fed from [$best getName] at [format %.1f $best_arrival] ps, mean [format %.1f $mean] ps"
}
