# After global placement: scan chains, then supplies for the cells added since the grid
source [file join [file dirname [info script]] scan_stitch.tcl]
vlc_scan_stitch location
global_connect
