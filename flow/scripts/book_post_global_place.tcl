source [file join [file dirname [info script]] book_west_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] book_scan_enable.tcl]
