source [file join [file dirname [info script]] book_west_release.tcl]
source [file join [file dirname [info script]] book_scan_entry.tcl]
book_scan_entry_record $::env(SCAN_SINK_INSTANCE)
source [file join [file dirname [info script]] scan_stitch.tcl]
book_scan_entry_restore
source [file join [file dirname [info script]] book_scan_enable.tcl]
