# Pins of the final revision, copied from the base's floorplan
set ::env(FRAME_PART) pins
source [file join [file dirname [info script]] frame_from_base.tcl]
