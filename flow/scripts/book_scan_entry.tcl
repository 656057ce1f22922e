# scan entry into the first partition
# the RTL gates the first partition's scan inputs with scan_en. the stitch ends each top
# segment on the partition's pin, so the gate is put back between them: the segment ends
# on the gate's input from the scan_in port, and the gate drives the pin again
proc book_scan_entry_record { instance_name } {
  set block [ord::get_db_block]
  set instance [$block findInst $instance_name]
  if { $instance == "NULL" } {
    error "no instance $instance_name to enter the chains"
  }
  set ::book_scan_entries {}
  for {set port 0} {$port < 9} {incr port} {
    set pin [$instance findITerm scan_in\[$port\]]
    set gate_output [$pin getNet]
    set gate "NULL"
    foreach iterm [$gate_output getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate == "NULL" } {
      error "[$pin getName] is not driven by a gate"
    }
    # the gate reads the port straight or through the port's input buffer
    set gate_input "NULL"
    set port_buffer "NULL"
    foreach iterm [$gate getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [book_scan_entry_reads_port [$iterm getNet] $port] } {
        set gate_input $iterm
      }
      foreach driver [[$iterm getNet] getITerms] {
        set buffer [$driver getInst]
        if { [$driver isOutputSignal] && [$buffer findITerm A] != "NULL" && [[$buffer findITerm A] getNet] != "NULL"
          && [llength [$buffer getITerms]] <= 4 && [book_scan_entry_reads_port [[$buffer findITerm A] getNet] $port] } {
          set gate_input $iterm
          set port_buffer $buffer
        }
      }
    }
    if { $gate_input == "NULL" } {
      error "the gate [$gate getName] before [$pin getName] does not read scan_in\[$port\]"
    }
    lappend ::book_scan_entries [list $pin $gate_output $gate_input $port_buffer]
  }
}

proc book_scan_entry_reads_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == "scan_in\[$port\]" } {
      return 1
    }
  }
  return 0
}

# a port buffer that fed only the gate goes with it
proc book_scan_entry_restore {} {
  foreach entry $::book_scan_entries {
    lassign $entry pin gate_output gate_input port_buffer
    set tail [$pin getNet]
    if { $tail == "NULL" || $tail == $gate_output } {
      error "[$pin getName] was not stitched"
    }
    $pin disconnect
    $pin connect $gate_output
    $gate_input disconnect
    $gate_input connect $tail
    if { $port_buffer != "NULL" } {
      set buffered [[$port_buffer findITerm Y] getNet]
      if { [llength [$buffered getITerms]] == 1 && [llength [$buffered getBTerms]] == 0 } {
        odb::dbInst_destroy $port_buffer
        odb::dbNet_destroy $buffered
      }
    }
  }
  utl::info FLW 943 "scan entry: [llength $::book_scan_entries] segments end on the gates before the first partition"
}
