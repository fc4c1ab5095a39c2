proc macro_clock_pins { } {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == true"] {
      lappend iterms [$inst findITerm [get_property $pin name]]
    }
  }
  return $iterms
}

# The tree builder puts the SRAMs on a macro tree of their own, which clocks
# them far from their flops. Their clock pins are taken off the clock before
# the tree is built and hung on the register tree after it, on the nearest
# buffer one level above the leaves.
proc macro_clocks_disconnect { } {
  set ::macro_clock_iterms [macro_clock_pins]
  foreach iterm $::macro_clock_iterms {
    $iterm disconnect
  }
  puts "Macro clocks: [llength $::macro_clock_iterms] clock pins taken off the clock before the tree"
}

# Buffers and inverters of the ungated tree, from the clock port down to the
# clock gates and flops: a dict of each output pin to its inversion and the
# output pins that it drives. Gated branches are left out, so that no macro
# loses its clock with an engine's or an instance's state.
proc macro_clocks_tree { } {
  set block [ord::get_db_block]
  set tree [dict create]
  set pending [list [list "" 0 [[$block findBTerm clk] getNet]]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] parent inverted net
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if { [$load isOutputSignal] || ![regexp {^(BUF|INV|HB)} $master] } {
        continue
      }
      set output_inverted [expr { [string match "INV*" $master] ? !$inverted : $inverted }]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          dict set tree $output [list $output_inverted {}]
          if { $parent != "" } {
            dict set tree $parent [list [lindex [dict get $tree $parent] 0] \
              [concat [lindex [dict get $tree $parent] 1] [list $output]]]
          }
          lappend pending [list $output $output_inverted [$output getNet]]
        }
      }
    }
  }
  return $tree
}

# true tree outputs that drive leaf buffers: one level above the leaves
proc macro_clocks_branch_buffers { } {
  set tree [macro_clocks_tree]
  set branches {}
  dict for {output entry} $tree {
    lassign $entry inverted children
    if { $inverted } {
      continue
    }
    foreach child $children {
      if { [llength [lindex [dict get $tree $child] 1]] == 0 } {
        lappend branches $output
        break
      }
    }
  }
  return $branches
}

proc macro_clocks_reconnect { } {
  set branches [macro_clocks_branch_buffers]
  if { [llength $branches] == 0 } {
    utl::error FLW 940 "no clock tree buffer to hang the macro clocks on"
  }
  foreach iterm $::macro_clock_iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach branch $branches {
      set box [[$branch getInst] getBBox]
      set distance [expr { abs([$box xCenter] - $x) + abs([$box yCenter] - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $branch
        set best_distance $distance
      }
    }
    $iterm connect [$best getNet]
  }
  puts "Macro clocks: [llength $::macro_clock_iterms] clock pins hung on the register tree"
}
