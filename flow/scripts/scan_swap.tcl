# scan flops in place of plain ones
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFFHQ(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> negated size vt] } {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output_pin [expr { $negated == "N" ? "QN" : "Q" }]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${vt}] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if { $output != "NULL" } {
    [$scan findITerm QN] connect $output
  }

  # the scan flop has only QN, so a flop that drove Q takes its data inverted
  if { $negated == "N" } {
    [$scan findITerm D] connect $data
  } else {
    set flipped [odb::dbNet_create $block ${name}_data_n]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_${vt}] ${name}_data_inverter]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $flipped
    [$scan findITerm D] connect $flipped
    incr inverted
  }
  incr swapped
}
puts "scan swap: $swapped flops, $inverted of them with an inverter at D"

# nothing left that a chain cannot hold
set left {}
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]] } {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if { [llength $left] > 0 } {
  error "registers without a scan form: [join $left {, }]"
}
