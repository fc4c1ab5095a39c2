# Hold repair mends only the ends that miss the hold margin. By default it
# also pads ends that meet it narrowly: after global routing that took 2,991
# buffers for 239 failing ends, against 244 without.
source $::env(PNR_OPTIONS_TCL)
pnr_hold_repair_missed_only

# The functional SDC holds scan_en at 0, and the timer then gives its nets
# no slew, so a plain repair leaves the scan enable tree alone: 42 clock gate
# SE pins reached 350 ps at SS against Liberty's 320. Its nets are repaired
# with the case analysis lifted, then it is set again.
proc repair_design_scan_enable { } {
  set port [get_ports scan_en]
  unset_case_analysis $port
  repair_design_helper
  set_case_analysis 0 $port
}
