# the global route stage of the top repairs timing again, with the same repair settings
# as the clock tree stage
if { [info exists ::env(BOOK_REPAIR_SETTINGS)] && $::env(BOOK_REPAIR_SETTINGS) != "" } {
  source $::env(BOOK_REPAIR_SETTINGS)
}
