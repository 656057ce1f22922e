namespace eval ::book {
  variable west_column 50.0
  variable channel 12.0
  variable columns 4
}
set east_column_min 31.0
set aspect 2.5

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

set partition [$db findMaster expiry]
if { $partition == "NULL" } {
  utl::error FLW 901 "partition abstract expiry is not loaded"
}
set partition_width [expr { double([$partition getWidth]) / $dbu }]
set partition_height [expr { double([$partition getHeight]) / $dbu }]

# the merged list carries both sides of four entries, each a partition entry with its expiry
# number, and a beat carries what is left of 128 bits as sequence number
set list_pins 0
foreach term [$partition getMTerms] {
  if { [string match best_buy* [$term getName]] || [string match best_sell* [$term getName]] } {
    incr list_pins
  }
}
set merged_list [expr { $list_pins + 8 * 3 + 2 }]
set sequence [expr { 128 - 4 * ($list_pins / 8 + 3) + 2 }]

# wires crossing the busiest spine cut, between columns 0 and 1
set spine_buses [subst {
  node_vector 384
  node_load 6
  sweep 47
  quote_data 58
  quote_valid 6
  quote_credit 6
  sweep_ready 6
  merged_list $merged_list
  sequence $sequence
  ring 66
  scan 20
  partition_resets 12
  clocks 2
}]
set spine_wires 0
foreach {bus width} $spine_buses {
  incr spine_wires $width
}

# tracks per micron of spine height on the two east-west layers
set m4_pitch [expr { double([[$tech findLayer M4] getPitch]) / $dbu }]
set m6_pitch [expr { double([[$tech findLayer M6] getPitch]) / $dbu }]

# the top grid puts a VDD and a VSS strap of 0.288 um on M6 every 8.64 um, and each costs its width and a track
set m6_strap_share [expr { 2 * (0.288 + $m6_pitch) / 8.64 }]

# the global router keeps a quarter of every layer back (platform layer adjustment)
set routable_share 0.75

# the merge nodes, list capture registers and spine registers stand in the spine, and their
# own wires and the buffers of repair took the rest: the first routed top had 679 spine gcells
# over capacity, all beside the merge logic of columns 1 to 3, with the buses alone needing
# every track. a fifth of the tracks is kept for that logic
set local_share 0.2

set tracks_per_um [expr { (1.0 / $m4_pitch + (1.0 - $m6_strap_share) / $m6_pitch) * $routable_share }]
set spine_min [expr { $spine_wires / ($tracks_per_um * (1.0 - $local_share)) }]

# core in whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

set rows [expr { int(ceil((2 * $partition_height + $spine_min) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set spine [expr { $core_height - 2 * $partition_height }]

# one row between core and die keeps the rails and their vias at the core edge inside the die
set margin $row_height
set die_height [expr { $core_height + 2 * $margin }]

# the east column takes what the 2.5:1 outline leaves, but no less than the last merge stage needs
set columns_width [expr { $::book::west_column + $::book::columns * $partition_width \
  + ($::book::columns - 1) * $::book::channel }]
set width_min [expr { max($aspect * $die_height - 2 * $margin, $columns_width + $east_column_min) }]
set sites [expr { int(ceil($width_min / $site_width)) }]
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]
set east_column [expr { $core_width - $columns_width }]

utl::info FLW 902 [format "partition %.3f x %.3f um, spine %d wires over %.2f tracks/um: %.2f um needed, %.2f um used" \
  $partition_width $partition_height $spine_wires $tracks_per_um $spine_min $spine]
utl::info FLW 903 [format "die %.3f x %.3f um (%.2f:1), west %.1f, channels %.1f, east %.3f um" \
  $die_width $die_height [expr { $die_width / $die_height }] $::book::west_column $::book::channel $east_column]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
