source [file join [file dirname [info script]] book_channels.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# the router's own settings, which the build passes in
if { [info exists ::env(BOOK_LAYOUT_SETTINGS)] && $::env(BOOK_LAYOUT_SETTINGS) != "" } {
  source $::env(BOOK_LAYOUT_SETTINGS)
}
