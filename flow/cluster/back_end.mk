# vlc_cluster: settings of the stages after placement
#
# The stages up to placement read config.mk alone, so that these settings do not reach
# (and do not rerun) synthesis and placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The lane's views from its routed database
LANE_VIEWS := $(REPO_ROOT)/build/flow/lane/views

# Clock tree and repair
# The tree is BUFx12 on M5, and the register files join the register tree after it
# (pre_cts.tcl). Port budgets need the built tree, so the stock repair in the tree step
# is skipped and post_cts.tcl repairs after reading the constraints again.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder puts clock gates on the tree for macros, which it clusters by fours
# within 315 um. At release 1.1 the top's 57 gates then came out far apart, and its latency
# balancing put 38 delay buffers on the tree (5 of them ahead of the whole register tree),
# so that the registers' mean arrival at SS rose from 424 to 551 ps after the tree. The
# gates are clustered like registers instead (tens within 50 um): 5 delay buffers, a mean
# of 425 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_size 10 -macro_clustering_max_diameter 50
export PRE_CTS_TCL = $(REPO_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(REPO_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Flat timing read the store bus from the lanes 4.8 ps short of hold at FF where the top,
# with the lanes by their views and a margin of 8 ps, saw it met, so the margin is 14 ps.
export HOLD_SLACK_MARGIN = 14
export PRE_GLOBAL_ROUTE_TCL = $(REPO_ROOT)/flow/scripts/pre_global_route.tcl
# The first routed cluster read the long store-bus nets 30 ps slower than global route's
# estimate, and 121 pins over the slew limit, so the repairs after the tree and after
# global route keep margins.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(REPO_ROOT)/flow/scripts/pre_final_report.tcl

# GDS: the lane's own layout goes into the merge
export ADDITIONAL_GDS = $(REPO_ROOT)/build/flow/lane/results/asap7/lane/eco/6_final.gds

# Timing ECO on the routed database (flow/scripts/eco.tcl): margins in ps, and in percent
# for slew and capacitance. Nets that the ECO changes are timed from placement estimates
# until the final stage extracts them; after global route such estimates read the store
# bus 36 ps optimistic.
export ECO_SETUP_MARGIN = 40
export ECO_HOLD_MARGIN = 8
export ECO_SLEW_MARGIN = 10
# The layout takes the lane's abstract from its routed views.
export ECO_ABSTRACTS = vlc_lane=$(LANE_VIEWS)/vlc_lane.lef
