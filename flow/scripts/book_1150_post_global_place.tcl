source [file join [file dirname [info script]] book_post_global_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
