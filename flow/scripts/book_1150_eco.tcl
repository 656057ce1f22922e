source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set changed_nets {}
set used_spares {}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 990 "$name is not in the start database"
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 991 "net $name is not in the start database"
  }
  return $net
}

proc touch_net { net } {
  global changed_nets
  if { [lsearch -exact $changed_nets $net] < 0 } {
    lappend changed_nets $net
  }
}

# the spare and its cell must be those of the cluster recipe, with every input still on a tie
proc take_spare { cluster role master } {
  global used_spares
  set inst [find_inst spare_${cluster}_$role]
  if { [[$inst getMaster] getName] != $master } {
    utl::error FLW 992 "spare_${cluster}_$role is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![string match spare_${cluster}_low* [[$iterm getNet] getName]] } {
      utl::error FLW 993 "spare_${cluster}_$role/[[$iterm getMTerm] getName] is not on its cluster's tie"
    }
  }
  lappend used_spares $inst
  return $inst
}

# the spares and their tie nets are held by dont_touch, so each edit opens them for itself
proc connect { inst pin net } {
  global gained lost
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if { $old_net != "NULL" } {
    touch_net $old_net
    lappend lost([$old_net getName]) $iterm
    set kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  $inst setDoNotTouch $inst_kept
  touch_net $net
  lappend gained([$net getName]) $iterm
}

proc drive { inst pin name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 994 "cannot make net $name"
  }
  connect $inst $pin $net
  return $net
}

foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set start_place([$inst getName]) "$x $y [$inst getOrient]"
}

# signals of the routed top that the change reads or rewires
# synthesis named them, and the routed top is final, so the names are fixed; each is held to
# its driver and loads before anything changes
set transfer [find_net u_tick_ingress._0413_]
set transfer_n [find_net net6096]
set transfer_delayed [find_net net10999]
set delivered [find_net net9722]
set delivered_n [find_net net8464]
set start_hold_first [find_inst hold13349]
set start_hold_second [find_inst hold13350]
set sequence_valid [find_inst {u_tick_ingress.sequence_valid$_SDFF_PP0_}]
set in_flight_sum [find_inst u_tick_ingress._0988_]
set in_flight_carry [find_inst u_tick_ingress._0990_]
set in_flight_top_set [find_inst u_tick_ingress._0995_]
set in_flight_top_hold [find_inst u_tick_ingress._0996_]
set start_held [[$start_hold_first findITerm Y] getNet]

proc expect_pin { inst pin net } {
  set found [[$inst findITerm $pin] getNet]
  if { $found != $net } {
    utl::error FLW 995 "[$inst getName]/$pin is on [$found getName], not [$net getName]"
  }
}
expect_pin [find_inst u_tick_ingress._0887_] Y $transfer
expect_pin [find_inst rebuffer6096] A $transfer
expect_pin [find_inst rebuffer6096] Y $transfer_n
expect_pin [find_inst hold11085] A $transfer
expect_pin [find_inst hold11085] Y $transfer_delayed
expect_pin [find_inst rebuffer8464] A $delivered
expect_pin [find_inst rebuffer8464] Y $delivered_n
expect_pin $in_flight_sum CI [[[find_inst hold11086] findITerm Y] getNet]
expect_pin $in_flight_sum B $delivered_n
expect_pin $in_flight_carry B3 $transfer
expect_pin $in_flight_carry B2 $delivered
expect_pin $in_flight_carry A3 $transfer_n
expect_pin $in_flight_top_set A $transfer
expect_pin $in_flight_top_set D $delivered
expect_pin $in_flight_top_hold A2 $transfer_n
expect_pin $sequence_valid D [[$start_hold_second findITerm Y] getNet]
expect_pin $start_hold_second A $start_held

# flag input and its delay, in the cluster at the west edge
# the port's first cell must be a buffer. the inverter pair delays the flag at the fast corner,
# where it arrives with no input delay, for hold at sequence_valid
set flag_port [$block findBTerm {tick_data[56]}]
set port_buffer [take_spare c04 buf0 BUFx2_ASAP7_75t_L]
set delay_first [take_spare c04 inv0 INVx1_ASAP7_75t_L]
set delay_second [take_spare c04 inv1 INVx1_ASAP7_75t_L]
set flag_driver [take_spare c04 buf1 BUFx4_ASAP7_75t_L]
connect $port_buffer A [$flag_port getNet]
connect $delay_first A [drive $port_buffer Y u_tick_ingress.eco_flag_port]
connect $delay_second A [drive $delay_first Y u_tick_ingress.eco_flag_delay_n]
connect $flag_driver A [drive $delay_second Y u_tick_ingress.eco_flag_delay]
set flag [drive $flag_driver Y u_tick_ingress.eco_flag]
set flag_inverter [take_spare c15 inv0 INVx1_ASAP7_75t_L]
connect $flag_inverter A $flag
set flag_n [drive $flag_inverter Y u_tick_ingress.eco_flag_n]

# in-flight count on accepted ticks
# the transfer itself runs on M5 and M6 to the count and keeps its wires and loads, so the
# flag enters where the transfer meets another input. the terms that count up take the
# delivery gated by the flag, the terms that hold take the complement of the accepted tick,
# and bit 0, the sum of the count, the delivery and the transfer, takes its delivery input
# with the indicative transfers folded in: carry_in = !delivered ^ (transfer & flag)
set delivery_gate [take_spare c15 nor0 NOR2x1_ASAP7_75t_L]
connect $delivery_gate A $delivered_n
connect $delivery_gate B $flag
set delivered_accepted [drive $delivery_gate Y u_tick_ingress.eco_delivered_ordinary]
connect $in_flight_carry B2 $delivered_accepted
connect $in_flight_top_set D $delivered_accepted

set accepted_n_gate [take_spare c15 nand0 NAND2x1_ASAP7_75t_L]
connect $accepted_n_gate A $transfer_delayed
connect $accepted_n_gate B $flag_n
set accepted_n [drive $accepted_n_gate Y u_tick_ingress.eco_accepted_n]
connect $in_flight_carry A3 $accepted_n
connect $in_flight_top_hold A2 $accepted_n

# the AOI22 is a NAND2 here, with B1 and B2 left on its tie at 0. the cluster's XNOR2 has no
# free access to its output under the held wires, so the XOR2 takes the dropped transfer
# through the INVx2
set dropped_n_gate [take_spare c15 aoi AOI22x1_ASAP7_75t_L]
set dropped_gate [take_spare c15 inv2 INVx2_ASAP7_75t_L]
set carry_gate [take_spare c15 xor XOR2x1_ASAP7_75t_L]
connect $dropped_n_gate A1 $transfer_delayed
connect $dropped_n_gate A2 $flag
connect $dropped_gate A [drive $dropped_n_gate Y u_tick_ingress.eco_dropped_n]
connect $carry_gate A $delivered_n
connect $carry_gate B [drive $dropped_gate Y u_tick_ingress.eco_dropped]
connect $in_flight_sum B [drive $carry_gate Y u_tick_ingress.eco_carry_in]

# sequence_valid on accepted ticks, between its two hold buffers, which keep their delay
set start_n_gate [take_spare c15 nand1 NAND2x1_ASAP7_75t_L]
set start_inverter [take_spare c15 inv1 INVx1_ASAP7_75t_L]
connect $start_n_gate A $start_held
connect $start_n_gate B $flag_n
connect $start_inverter A [drive $start_n_gate Y u_tick_ingress.eco_start_n]
connect $start_hold_second A [drive $start_inverter Y u_tick_ingress.eco_start]

# what the change must leave
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { ![info exists start_master($name)] } {
    utl::error FLW 996 "$name was added"
  }
  if { [[$inst getMaster] getName] != $start_master($name) || "$x $y [$inst getOrient]" != $start_place($name) } {
    utl::error FLW 997 "$name was resized or moved"
  }
}
if { [llength [$block getInsts]] != [array size start_master] } {
  utl::error FLW 998 "cells were removed"
}
foreach net $changed_nets {
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers != 1 } {
    utl::error FLW 999 "net [$net getName] has $drivers drivers"
  }
}

# spares used, by cluster
set report [open $::env(REPORTS_DIR)/eco_spares.txt w]
puts $report "cluster  spare              cell                 x (um)    y (um)"
foreach inst $used_spares {
  regexp {^spare_(c[0-9]+)_} [$inst getName] match cluster
  lassign [$inst getLocation] x y
  puts $report [format "%-8s %-18s %-20s %8.3f  %8.3f" $cluster [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $report

# wires of the changed nets
# a net whose wires lie on the layers that the change may use loses them and is routed again
# in the next stage, with every other wire held. a net with wires above them may only lose
# pins, and keeps its wires but for the branches that led to those pins (proc prune_wire)
source [file join [file dirname [info script]] eco_prune.tcl]
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set routed_list [open $::env(RESULTS_DIR)/5_9_eco_nets.txt w]
set pruned_list [open $::env(RESULTS_DIR)/5_9_eco_pruned.txt w]
foreach net [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $changed_nets] {
  set name [$net getName]
  if { [$net getWire] != "NULL" && [wire_top_level [$net getWire]] > $top_level } {
    if { [info exists gained($name)] } {
      utl::error FLW 988 "net $name gains a pin and has wires above $::env(ECO_TOP_LAYER)"
    }
    prune_wire $net $top_level
    puts $pruned_list $name
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $routed_list $name
}
close $routed_list
close $pruned_list
utl::info FLW 989 "[llength $used_spares] spares used, [llength $changed_nets] nets changed"

write_db $::env(RESULTS_DIR)/5_9_eco_edit.odb
write_def $::env(RESULTS_DIR)/5_9_eco_edit.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_9_eco_edit.sdc
