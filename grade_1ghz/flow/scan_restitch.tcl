source $::env(FLOW_DIR)/scan_stitch.tcl

# The repairs put buffers and inverter pairs into scan links (scan_in has a
# port budget in the functional mode); a chain is followed through both.
proc restitch_is_buffer { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# scan inputs reached from a net, through buffers and inverters
proc restitch_scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend found $iterm
    } elseif { [restitch_is_buffer $inst] } {
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend found {*}[restitch_scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

proc restitch_chain { chain } {
  set members {}
  set net [scan_port_net "scan_in\[$chain\]"]
  while { 1 } {
    set loads [restitch_scan_loads $net]
    if { [llength $loads] == 0 } {
      break
    }
    if { [llength $loads] > 1 } {
      utl::error FLW 960 "chain $chain forks after [llength $members] flops"
    }
    set flop [[lindex $loads 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $members
}

proc restitch_leaf { flop } {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc restitch_arrival { flop } {
  set pin [get_pins "[$flop getName]/CLK"]
  return [get_property $pin arrival_max_rise]
}

proc restitch_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# buffers that drove a moved scan input and now drive nothing, and the
# buffers before them that are left idle in turn
proc restitch_remove_idle_buffers { candidates } {
  set removed 0
  while { [llength $candidates] > 0 } {
    set next {}
    foreach inst [lsort -unique $candidates] {
      set output [$inst findITerm Y]
      set net [$output getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      incr removed
      if { $input_net != "NULL" } {
        set driver [restitch_driver $input_net]
        if { $driver != "NULL" && [restitch_is_buffer $driver] } {
          lappend next $driver
        }
      }
    }
    set candidates $next
  }
  return $removed
}

# The chains were cut by location before the clock tree existed, so
# neighbours in a chain mostly hang on different leaf nets, and each such
# link needs hold buffers when its launch leaf is early. Within each chain,
# with its members, first and last flop kept, the flops are regrouped by leaf
# net, and the groups run from the latest clock arrival to the earliest, so
# that no link between groups launches early.
proc scan_restitch_by_leaf { chain_count report } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set stream [open $report w]
  puts $stream "chain length leaves links_apart_before links_apart_after"
  set total_before 0
  set total_after 0
  set candidates {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members [restitch_chain $chain]
    set length [llength $members]
    if { $length < 3 } {
      continue
    }
    set first [lindex $members 0]
    set last [lindex $members end]

    set groups [dict create]
    foreach flop [lrange $members 1 end-1] {
      dict lappend groups [restitch_leaf $flop] $flop
    }
    set keyed {}
    dict for {leaf flops} $groups {
      lappend keyed [list [restitch_arrival [lindex $flops 0]] $flops]
    }
    set ordered [list $first]
    foreach group [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered {*}[lindex $group 1]
    }
    lappend ordered $last

    set before 0
    set after 0
    for { set index 1 } { $index < $length } { incr index } {
      if { [restitch_leaf [lindex $members $index]] != [restitch_leaf [lindex $members [expr { $index - 1 }]]] } {
        incr before
      }
      if { [restitch_leaf [lindex $ordered $index]] != [restitch_leaf [lindex $ordered [expr { $index - 1 }]]] } {
        incr after
      }
    }
    for { set index 1 } { $index < $length } { incr index } {
      set flop [lindex $ordered $index]
      set previous [lindex $ordered [expr { $index - 1 }]]
      set scan_input [$flop findITerm SI]
      set driver [restitch_driver [$scan_input getNet]]
      if { $driver != "NULL" && [restitch_is_buffer $driver] } {
        lappend candidates $driver
      }
      $scan_input disconnect
      $scan_input connect [scan_output_net $previous]
    }
    puts $stream "$chain $length [dict size $groups] $before $after"
    incr total_before $before
    incr total_after $after
  }
  set removed [restitch_remove_idle_buffers $candidates]
  close $stream
  puts "Scan restitch: links between leaf nets $total_before before, $total_after after; $removed idle buffers removed"
}
