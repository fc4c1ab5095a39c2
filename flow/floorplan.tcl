source $::env(FLOW_DIR)/geometry.tcl

# outline from the synthesized cells and macros
set outline [floorplan_outline]
set width [dict get $outline width]
set height [dict get $outline height]
set margin_x [dict get $outline margin_x]
set margin_y [dict get $outline margin_y]
set derived_core [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set derived_die [format "0 0 %.3f %.3f" [expr { $width + 2 * $margin_x }] [expr { $height + 2 * $margin_y }]]

puts "Outline derivation"
puts [format "  standard cells     %10.1f um2" [dict get $outline cell_area]]
puts [format "  macros (%2d)        %10.1f um2" [dict get $outline macro_count] [dict get $outline macro_area]]
puts [format "  target utilisation %10.1f %%" $::env(FLOORPLAN_UTILISATION)]
puts [format "  core               %10.3f x %.3f um, aspect %.3f" $width $height [expr { $width / $height }]]
puts [format "  utilisation        %10.2f %%" [dict get $outline utilisation]]
puts [format "  die margin         %10.3f x %.3f um" $margin_x $margin_y]
puts "  CORE_AREA $derived_core"
puts "  DIE_AREA  $derived_die"

# a frozen outline in flow/config.mk wins over the derived one
if { [env_var_exists_and_non_empty CORE_AREA] && [env_var_exists_and_non_empty DIE_AREA] } {
  puts "  frozen outline kept: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
} else {
  set ::env(CORE_AREA) $derived_core
  set ::env(DIE_AREA) $derived_die
}

# The TLB's write-permission result register has no load until the
# write-permission check is added, so the dead-logic sweep of the floorplan
# step would remove it. It is held here and released before the scan swap.
set write_ok_kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "u_tlb.lookup_write_ok_q*" [$inst getName]] } {
    $inst setDoNotTouch 1
    incr write_ok_kept
  }
}
if { $write_ok_kept != 1 } {
  error "expected one u_tlb.lookup_write_ok_q register, found $write_ok_kept"
}
