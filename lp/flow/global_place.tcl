# After global placement: the compact derivative's hook (scan chains by
# location, the placement's slack classes, the spare-cell islands), then each
# macro clock gate moved beside the clock pin that it drives, on the side of
# the macro that the pin faces, for the detailed placer to legalise.
source $::env(COMPACT_FLOW_DIR)/global_place.tcl

proc lp_place_macro_gates { offset } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if { $net eq "NULL" } {
      continue
    }
    set macro_pin ""
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set macro_pin $iterm
      }
    }
    if { $macro_pin eq "" } {
      continue
    }
    set macro [$macro_pin getInst]
    set box [$macro getBBox]
    lassign [$macro_pin getAvgXY] found x y
    if { !$found } {
      utl::error FLW 961 "no location for [$macro getName]/[[$macro_pin getMTerm] getName]"
    }
    # the pin's edge of the macro: west or east
    set width [[$inst getMaster] getWidth]
    if { abs($x - [$box xMin]) < abs($x - [$box xMax]) } {
      set gx [expr { [$box xMin] - round($offset * $dbu) - $width }]
    } else {
      set gx [expr { [$box xMax] + round($offset * $dbu) }]
    }
    $inst setLocation $gx $y
    $inst setPlacementStatus PLACED
    puts [format "  %-52s at %8.3f %8.3f beside %s/%s" [$inst getName] [expr { double($gx) / $dbu }] \
      [expr { double($y) / $dbu }] [$macro getName] [[$macro_pin getMTerm] getName]]
    incr moved
  }
  puts "Macro clock gates: $moved moved beside their macro clock pins"
  if { $moved == 0 } {
    utl::error FLW 962 "no macro clock gate found"
  }
}

lp_place_macro_gates $::env(LP_GATE_OFFSET)
