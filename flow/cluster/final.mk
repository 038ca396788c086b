# vlc_cluster, final revision in the base's frame
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The outline comes from DIE_AREA and CORE_AREA as in the base and is checked against the
# base's database (FRAME_BASE_ODB, given on make's command line) before the pins are copied.
# The keep-outs are made again by keep_out.tcl from the copied macro places.
export FOOTPRINT_TCL = $(REPO_ROOT)/flow/scripts/frame_pins.tcl
export MACRO_PLACEMENT_TCL = $(REPO_ROOT)/flow/scripts/frame_macros.tcl
# The copied grid already holds the lane stacks and the M7 reservation.
export PDN_TCL = $(REPO_ROOT)/flow/scripts/frame_grid.tcl
export POST_PDN_TCL =
