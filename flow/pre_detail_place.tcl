source [file join [file dirname [info script]] tie_padding.tcl]
source [file join [file dirname [info script]] region_members.tcl]
