# the clock tree stage of the top: the repair settings of the router, then the preparation
# that the partition shares
if { [info exists ::env(BOOK_REPAIR_SETTINGS)] && $::env(BOOK_REPAIR_SETTINGS) != "" } {
  source $::env(BOOK_REPAIR_SETTINGS)
}
source [file join [file dirname [info script]] clock_tree_prepare.tcl]
