# Revision C in metal: the latest arrival at every net's driver and the
# required time at every input pin, at the slow corner of the grade's final
# layout, for revc/spares.py to map each patch for time.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set file [open $::env(REVC_TIMES) w]
set nets 0
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      puts $file "arrival\t[$net getName]\t[expr { max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) }]"
      incr nets
    } elseif { [$iterm isInputSignal] } {
      set rise [get_property $pin required_max_rise]
      set fall [get_property $pin required_max_fall]
      if { [string is double -strict $rise] && [string is double -strict $fall] } {
        puts $file "required\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t[expr { min($rise, $fall) }]"
        incr pins
      }
    }
  }
}
close $file
puts "REVC: arrivals of $nets nets and required times of $pins pins"
