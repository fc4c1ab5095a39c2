# options, with the defaults of a run by hand
array set option {
  -out build/synth
  -top kladno_ces
  -sdc {}
  -libs {}
  -macros {}
  -lefs {}
  -rc {}
  -dont_use {}
  -threads 4
  -parameters {}
  -files {}
}
foreach {name value} $argv {
  if {![info exists option($name)]} {
    error "synth.tcl: unknown option $name"
  }
  set option($name) $value
}
set out $option(-out)
set top $option(-top)
file mkdir $out

# libraries, macros last
set_thread_count $option(-threads)
read_liberty -dont_use $option(-dont_use) {*}$option(-libs) {*}$option(-macros)
foreach lef $option(-lefs) {
  read_lef $lef
}
flow_source $option(-rc)

# registers as written, each storing the value of the source
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the scan chains replace the tie cells of scan_out one by one
set_tie_cells -per_port

# read and constrain
set parameters {}
foreach assignment $option(-parameters) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$option(-files)
read_sdc -read_dir /opt/signoff $option(-sdc)

# The write-permission bit of a TLB hit is read by no logic yet. Its register
# and the way select in front of it are kept for the permission check that
# will be added on this path, so that its timing is already closed.
set_dont_touch [get_cells u_tlb.lookup_write_ok_q*]

synthesize -stages $out/stages

# netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

# cell count by kind and threshold voltage
set count [dict create cells 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr count cells
  if {[get_property $cell is_macro]} {
    dict incr count macros
    continue
  }
  if {[string match DFF* $master]} {
    dict incr count flops
  }
  if {[string match ICG* $master]} {
    dict incr count clock_gates
  }
  if {[regexp {^(BUF|HB)} $master]} {
    dict incr count buffers
  }
  if {[string match TIE* $master]} {
    dict incr count ties
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr count $flavour
  }
}
set standard [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set summary [format "cells %d (macros %d, flops %d, clock gates %d, buffers %d, ties %d); RVT %d, LVT %d, SLVT %d (%.1f%% of standard cells)" \
  [dict get $count cells] [dict get $count macros] [dict get $count flops] [dict get $count clock_gates] \
  [dict get $count buffers] [dict get $count ties] \
  [dict get $count R] [dict get $count L] [dict get $count SL] [expr {100.0 * [dict get $count SL] / $standard}]]
puts "cell count: $summary"
set file [open $out/cell_count.txt w]
puts $file $summary
close $file

