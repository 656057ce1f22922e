# laypnr's repair_timing pads, by default, also the ends that already meet the hold margin,
# to keep slack in hand there. at the top that put about 2,700 hold buffers behind the
# partitions' list outputs, where flat timing of the routed top reads 30 to 50 ps of hold
# slack without them; they crowded the spine's south edge and their number swung from run
# to run. -hold_missed_only pads only the ends under the margin (HOLD_SLACK_MARGIN), which
# stays as it was. the flow's stages call repair_timing through repair_timing_helper, so
# the option is added there, once per session
if { [info commands ::flow_repair_timing_helper] == "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
puts "hold repair: ends that meet the hold margin get no padding"
