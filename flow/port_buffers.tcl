# Every output port that switches gets a buffer of its own. The scan stitch
# hangs a chain's output port on the last flip-flop's QN net, which may also
# drive logic; such a port gets a buffer before it here.
proc port_buffers_mend { buffer_cell } {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] <= 1 } {
      continue
    }
    set name [$bterm getName]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] \
      -buffer_name port_buffer -net_name port_net
    incr count
  }
  puts "Port buffers: $count output ports given a buffer of their own"
}
