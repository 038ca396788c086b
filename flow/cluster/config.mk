# vlc_cluster, the top with four hardened lanes
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
# The lane's early views (from its tree stage) serve up to placement; back_end.mk takes the final ones.
LANE_VIEWS := $(REPO_ROOT)/build/flow/lane/views_early

export PLATFORM = asap7
export DESIGN_NAME = vlc_cluster
export DESIGN_NICKNAME = cluster

# Sources
export VERILOG_FILES ?= $(REPO_ROOT)/rtl/common/vlc_pkg.sv \
  $(filter-out %/vlc_pkg.sv,$(sort $(wildcard $(REPO_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(REPO_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/cluster.sdc
export PROJECT_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# Macros and the lane
REGISTER_FILE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(LANE_VIEWS)/vlc_lane.lef
export ADDITIONAL_LIBS = $(REGISTER_FILE_LIBS) $(LANE_VIEWS)/vlc_lane_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(LANE_VIEWS)/vlc_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGISTER_FILE_LIBS) $(LANE_VIEWS)/vlc_lane_fast.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The register files take two columns of 8.36 um with logic channels of 12 and 13.8 um,
# the lanes 4 x 81 um with three 5.02 um channels, so the core is 381.78 um wide with
# 0.2 um to spare. The die is half as tall, which leaves a 32.13 um strip over the
# 157.68 um lanes.
export DIE_AREA = 0 0 383.94 191.97
export CORE_AREA = 1.08 1.08 382.86 190.89
# A halo of 2.6 um around each lane leaves no rows in the 5.02 um channels between lanes.
export MACRO_ROWS_HALO_X = 2.6
export MACRO_ROWS_HALO_Y = 2
# Every macro is placed by our own script. The stock macro placer still runs its area check
# with this halo before it finds nothing to move.
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(REPO_ROOT)/flow/scripts/cluster_macros.tcl
export POST_MACRO_PLACE_TCL = $(REPO_ROOT)/flow/scripts/keep_out.tcl
# Pins stand where the specification's pin table puts them, so that a revision keeps them
# exactly; with every pin placed the flow skips its own pin placer.
export FOOTPRINT_TCL = $(REPO_ROOT)/flow/scripts/pins_from_table.tcl
export PIN_TABLE_FILE = $(REPO_ROOT)/doc/pins_cluster.rst
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PDN_TCL = $(REPO_ROOT)/flow/scripts/cluster_pdn.tcl
export POST_PDN_TCL = $(REPO_ROOT)/flow/scripts/cluster_post_pdn.tcl
export POST_FLOORPLAN_TCL = $(REPO_ROOT)/flow/scripts/scan_replace.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = clk 16 clk 17 clk 18 pclk 19
export POST_GLOBAL_PLACE_TCL = $(REPO_ROOT)/flow/scripts/post_global_place.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(REPO_ROOT)/flow/scripts/cluster_route.tcl

# Floorplan check
export FLOORPLAN_PIN_SIDES = ld_* W st_* W * N
export FLOORPLAN_FACING = fakeregfile_128x64 E fakeregfile_64x64 E vlc_lane N
export FLOORPLAN_SIGNAL_LAYER = M7
export FLOORPLAN_SUPPLY_LAYER = M9
export FLOORPLAN_M7_RESERVED = 0.3333
