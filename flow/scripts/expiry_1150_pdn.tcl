source [file join [file dirname [info script]] pdn.tcl]

# rail ends
# every row end is a rail end. Where no strap pair stands within the limit of it, the end gets
# a pair of its own, so that no cell draws its current along a bare rail stub. The grid check
# after pdngen reads the same limit.
set ::rail_stub_limit 1.0
set block [ord::get_db_block]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_width [ord::dbu_to_microns [[$block getCoreArea] dx]]
set track [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set strap_width 0.12
set strap_spacing 0.072

set west_ends {}
set east_ends {}
foreach row [$block getRows] {
  lappend west_ends [expr { [ord::dbu_to_microns [[$row getBBox] xMin]] - $core_x }]
  lappend east_ends [expr { [ord::dbu_to_microns [[$row getBBox] xMax]] - $core_x }]
}

# west edges of the pitch's pairs, whose offset in pdngen is the centre line of the first strap
set pairs {}
for { set start [expr { $strap_offset - $strap_width / 2 }] } { $start < $core_width } \
  { set start [expr { $start + $strap_pitch }] } {
  lappend pairs $start
}

# a pair whose strap edge lies on the rail end got no via on two rails in three, so the new
# pairs stand at least 0.05 um inside the end
set added 0
foreach side {west east} ends [list [lsort -real -unique $west_ends] [lsort -real -unique $east_ends]] {
  foreach end $ends {
    set stub inf
    foreach start $pairs {
      if { $side == "west" && $start >= $end } {
        set stub [expr { min($stub, $start + $strap_width + $strap_spacing - $end) }]
      } elseif { $side == "east" && $start + $strap_pair <= $end } {
        set stub [expr { min($stub, $end - $start - $strap_width) }]
      }
    }
    if { $stub <= $::rail_stub_limit } {
      continue
    }

    if { $side == "west" } {
      set start [expr { ceil(($end + 0.05) / $track) * $track }]
    } else {
      set start [expr { floor(($end - 0.05) / $track) * $track - $strap_pair }]
    }
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
      -pitch $strap_pitch -offset [format %.3f [expr { $start + $strap_width / 2 }]] -number_of_straps 1
    lappend pairs $start
    incr added
    puts [format "rail end pair on M5 at %.3f um for the %s ends at %.3f um (%.3f um stub)" \
      $start $side $end $stub]
  }
}
puts "rail end pairs: $added"
