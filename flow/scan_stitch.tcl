# position of the cell x, y on a Hilbert curve through a side x side grid
proc scan_hilbert_index { side x y } {
  set index 0
  for { set step [expr { $side / 2 }] } { $step > 0 } { set step [expr { $step / 2 }] } {
    set right [expr { ($x & $step) > 0 }]
    set up [expr { ($y & $step) > 0 }]
    set index [expr { $index + $step * $step * ((3 * $right) ^ $up) }]
    if { !$up } {
      if { $right } {
        set x [expr { $side - 1 - $x }]
        set y [expr { $side - 1 - $y }]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 930 "port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_output_net { flop } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# The RTL ties scan_out low. Walk back from the port through the port
# buffers to the tie cell, move the load on that path onto the chain's
# last QN net, and remove the tie once it drives nothing.
proc scan_connect_output { port_name chain_net } {
  set block [ord::get_db_block]
  set load [$block findBTerm $port_name]
  set net [scan_port_net $port_name]
  set driver [scan_driver $net]
  while { $driver != "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [scan_driver $net]
  }
  if { $driver == "NULL" || ![string match "TIE*" [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 931 "$port_name is not driven by a tie cell"
  }
  $load connect $chain_net
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Scan chains stitched by location after global placement. The scan flops
# are ordered along a Hilbert curve over the core, so that neighbours on the
# curve are neighbours on the die, and the order is cut into SCAN_CHAINS
# pieces of nearly equal length. Each piece ends at its flop nearer the east
# edge, where the scan pins are, because the path from the last flop to
# scan_out is timed in functional mode; the pieces are given to the chains
# in the order of their ends from south to north, the order of the scan_out
# pins. Chain k runs from scan_in[k] to scan_out[k]. SDFH has only QN, so
# each flop's SI takes its predecessor's inverted output and every chain
# inverts from flop to flop.
proc scan_stitch { chain_count chain_max report } {
  set core [[ord::get_db_block] getCoreArea]
  set side 1024
  set width [expr { double([$core dx]) }]
  set height [expr { double([$core dy]) }]

  # flops in curve order
  set keyed {}
  foreach flop [scan_flops] {
    set box [$flop getBBox]
    set x [expr { int(($side - 1) * ([$box xCenter] - [$core xMin]) / $width) }]
    set y [expr { int(($side - 1) * ([$box yCenter] - [$core yMin]) / $height) }]
    set x [expr { min($side - 1, max(0, $x)) }]
    set y [expr { min($side - 1, max(0, $y)) }]
    lappend keyed [list [scan_hilbert_index $side $x $y] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  set total [llength $ordered]
  if { $total > $chain_count * $chain_max } {
    utl::error FLW 932 "$total scan flops do not fit $chain_count chains of $chain_max"
  }

  # cut into pieces, the first ones one flop longer where it does not divide
  set pieces {}
  set start 0
  for { set piece 0 } { $piece < $chain_count } { incr piece } {
    set length [expr { $total / $chain_count + ($piece < $total % $chain_count ? 1 : 0) }]
    set members [lrange $ordered $start [expr { $start + $length - 1 }]]
    set start [expr { $start + $length }]
    if { [[[lindex $members 0] getBBox] xCenter] > [[[lindex $members end] getBBox] xCenter] } {
      set members [lreverse $members]
    }
    lappend pieces [list [[[lindex $members end] getBBox] yCenter] $members]
  }

  set stream [open $report w]
  puts $stream "chain length first last"
  set chain 0
  foreach piece [lsort -integer -index 0 $pieces] {
    set members [lindex $piece 1]
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
    }
    scan_connect_output "scan_out\[$chain\]" $previous
    puts $stream "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
  }
  close $stream
  puts "Scan chains: $total flops in $chain_count chains of at most [expr { ($total + $chain_count - 1) / $chain_count }]"
}
