# an input port that reaches a gate ahead of its register gets one buffer at its pin, so
# the gate sees a cell of this block as its driver; ports that feed registers alone stay
# unbuffered, because a buffer there only adds delay to the top's path into the register
proc input_port_buffers { cell } {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "INPUT" } { continue }
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
    set name [$bterm getName]
    if { [regexp {^(core_clk|ring_clk|scan_|test_mode)} $name] } { continue }
    set gate 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$master isSequential] && ![$master isBlock] } { set gate 1 }
    }
    if { !$gate } { continue }
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
    set label [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_$label -net_name port_$label

    # timing repair would otherwise take the buffer out again on a critical input
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr count
  }
  puts "input port buffers: $count"
}
