if { [info exists ::env(DUMP_ODB)] } {
  read_db $::env(DUMP_ODB)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(DUMP_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(DUMP_NETLIST)
  link_design $::env(DUMP_TOP)
}

# ports, cells and pins, one a line, tab-separated
set block [ord::get_db_block]
set file [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file [join [list port [$bterm getName] [$bterm getIoType] [expr { $net == "NULL" ? "" : [$net getName] }]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  lassign [$inst getLocation] x y
  puts $file [join [list cell [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $file [join [list pin [$mterm getName] [$net getName] [$mterm getIoType]] "\t"]
  }
}
close $file
