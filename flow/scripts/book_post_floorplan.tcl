source [file join [file dirname [info script]] book_channels.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
