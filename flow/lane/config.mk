# vlc_lane, hardened partition
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = vlc_lane
export DESIGN_NICKNAME = lane

# Sources
export VERILOG_FILES ?= $(REPO_ROOT)/rtl/common/vlc_pkg.sv \
  $(filter-out %/vlc_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/lane.sdc
export PROJECT_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The routed lane of the first outline (83.16 x 162 um) held 4,903 um2 of standard cells, or
# 41.47% of its 11,823 um2 of core beside the macros. At 44% those cells need 11,143 um2,
# so with the 1,124 um2 of macros the core is 78.84 x 155.52 um (1,460 sites by 576 rows,
# 44.0%), and the die, 1.08 um (four rows) larger on every side, is 81 x 157.68 um.
export DIE_AREA = 0 0 81.0 157.68
export CORE_AREA = 1.08 1.08 79.92 156.6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# Every macro is placed by our own script. The stock macro placer still runs its area check
# with this halo before it finds nothing to move.
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(REPO_ROOT)/flow/scripts/lane_macros.tcl
export POST_MACRO_PLACE_TCL = $(REPO_ROOT)/flow/scripts/keep_out.tcl
# Pins stand where the specification's pin table puts them, so that a revision keeps them
# exactly; with every pin placed the flow skips its own pin placer.
export FOOTPRINT_TCL = $(REPO_ROOT)/flow/scripts/pins_from_table.tcl
export PIN_TABLE_FILE = $(REPO_ROOT)/doc/pins_lane.rst
export PDN_TCL = $(REPO_ROOT)/flow/scripts/lane_pdn.tcl
export POST_FLOORPLAN_TCL = $(REPO_ROOT)/flow/scripts/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/scripts/post_global_place.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Floorplan check
export FLOORPLAN_UTILIZATION = 38 48
export FLOORPLAN_PIN_SIDES = * N
export FLOORPLAN_FACING = fakeregfile_128x64 centre
export FLOORPLAN_SIGNAL_LAYER = M6
export FLOORPLAN_SUPPLY_LAYER = M6
