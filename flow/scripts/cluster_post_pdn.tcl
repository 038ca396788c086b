# Cluster grid additions: four stacks in every lane crossing, then the M7 reservation
set scripts [file dirname [info script]]
source $scripts/lane_stacks.tcl
source $scripts/m7_reserve.tcl
