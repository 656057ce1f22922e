# the top's M5 straps: a VSS and a VDD strap of 0.12 um, 0.072 um apart, VSS first at 1.5 um
# from the core's left edge, one pair every 5.4 um as in the partition. each pair drops a
# stack of vias to every M2 rail, and on M4 the stacks take about a third of the tracks in
# the gcell column beneath it, so a closer pitch costs the spine's horizontal buses. the
# grid and the south pins, which keep clear of the straps, both read these
set ::book_m5_width 0.12
set ::book_m5_spacing 0.072
set ::book_m5_pitch 5.4
set ::book_m5_offset 1.5
