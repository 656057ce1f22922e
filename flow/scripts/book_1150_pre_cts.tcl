source [file join [file dirname [info script]] book_pre_cts.tcl]

# merge registers ahead of the tree
# MERGE_CLOCK_LATENCY pairs a pattern of clock gate names with the latency, in ps, that the
# registers behind those gates are to be built with against the rest of core_clk. the tree
# builder turns the latency into skew and takes it off the pins again
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach {pattern latency} $::env(MERGE_CLOCK_LATENCY) {
  set registers 0
  set matched 0
  foreach gate $gates {
    if { ![string match $pattern [get_full_name $gate]] } {
      continue
    }
    incr matched
    set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set clock_pins [get_pins -of_objects $gated -filter "direction == input"]
    set_clock_latency $latency $clock_pins
    incr registers [llength $clock_pins]
  }
  if { $matched == 0 } {
    error "no clock gate matches $pattern"
  }
  puts "clock tree: $registers registers behind $matched gates $pattern at $latency ps"
}

if { [info exists ::env(BOOK_CLOCK_SETTINGS)] && $::env(BOOK_CLOCK_SETTINGS) != "" } {
  source $::env(BOOK_CLOCK_SETTINGS)
}
