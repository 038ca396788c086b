# The final revision (masked sum reductions)
#
# The base's rtl, tb, model and tests are copied to build/final and patched there with
# eco/final/rtl.patch and eco/final/bench.patch, so that the committed base stays as it is
# and make still rebuilds it. Each stamp is named by the hash of its patch and of every file
# that it is applied to, and the layouts wait only for the RTL.

FINAL_ROOT := build/final
$(FINAL_ROOT)/%: export FLOW_STAMP_RECORDS = $(call flow_records,$(call flow_key,$@))
$(FINAL_ROOT)/%: export FLOW_STAMP_FOLDERS = $(flow_stamp_folders)

# RTL
# Python's byte-code caches are left out: they are not sources, and an import would change them.
FINAL_RTL_SOURCES := $(sort $(shell find rtl -name __pycache__ -prune -o -type f -print))
FINAL_RTL_HASH := $(call flow_text_hash,$(FINAL_RTL_SOURCES) $(call flow_hash,eco/final/rtl.patch $(FINAL_RTL_SOURCES)))
FINAL_RTL_TREE := $(FINAL_ROOT)/rtl-$(FINAL_RTL_HASH)

$(FINAL_RTL_TREE):
	$(flow_inputs) why $@
	rm -rf $(FINAL_ROOT)/rtl $(FINAL_ROOT)/rtl-*
	mkdir -p $(FINAL_ROOT)
	cp -r rtl $(FINAL_ROOT)/
	patch -s -d $(FINAL_ROOT) -p1 --no-backup-if-mismatch < eco/final/rtl.patch
	if find $(FINAL_ROOT)/rtl -name '*.rej' | grep .; then echo "final-tree: rejected hunks above"; exit 1; fi
	$(flow_inputs) write $@
	touch $@

# Bench, model and tests
FINAL_BENCH_SOURCES := $(sort $(shell find tb model tests -name __pycache__ -prune -o -type f -print))
FINAL_BENCH_HASH := $(call flow_text_hash,$(FINAL_BENCH_SOURCES) $(call flow_hash,eco/final/bench.patch $(FINAL_BENCH_SOURCES)))
FINAL_BENCH_TREE := $(FINAL_ROOT)/bench-$(FINAL_BENCH_HASH)

$(FINAL_BENCH_TREE):
	$(flow_inputs) why $@
	rm -rf $(FINAL_ROOT)/tb $(FINAL_ROOT)/model $(FINAL_ROOT)/tests $(FINAL_ROOT)/bench-*
	mkdir -p $(FINAL_ROOT)
	cp -r tb model tests $(FINAL_ROOT)/
	patch -s -d $(FINAL_ROOT) -p1 --no-backup-if-mismatch < eco/final/bench.patch
	if find $(FINAL_ROOT)/tb $(FINAL_ROOT)/model $(FINAL_ROOT)/tests -name '*.rej' | grep .; then \
	  echo "final-tree: rejected hunks above"; exit 1; fi
	$(flow_inputs) write $@
	touch $@

.PHONY: final-tree
final-tree: $(FINAL_RTL_TREE) $(FINAL_BENCH_TREE)

# Lane of the final revision
# Outline, pins, macro places and grid come from the base lane's floorplan database
# (flow/scripts/frame_from_base.tcl); the rest of the flow is the base's. The copy makes the
# supply terminals in another order, so the abstracts are compared pin by pin.
LANE_FINAL_WORK := $(FLOW_WORK)/lane-final
LANE_FINAL_RESULTS := $(LANE_FINAL_WORK)/results/asap7/lane/base
LANE_FINAL_RTL := $(patsubst rtl/%,$(FINAL_ROOT)/rtl/%,$(RTL_COMMON)) \
  $(sort $(patsubst rtl/%,$(FINAL_ROOT)/rtl/%,$(wildcard rtl/lane/*.sv)) $(FINAL_ROOT)/rtl/lane/vlc_slot_sum.sv)
FRAME_SCRIPTS := $(sort $(wildcard flow/scripts/frame_*.tcl))
LANE_FINAL_FRAME := FRAME_BASE_ODB=$(LANE_RESULTS)/2_floorplan.odb
LANE_FINAL_ORFS = $(call orfs,lane,$(LANE_FINAL_RTL)) WORK_HOME=$(LANE_FINAL_WORK)
LANE_FINAL_ORFS_FLOORPLAN = $(call orfs,lane,$(LANE_FINAL_RTL),final.mk) WORK_HOME=$(LANE_FINAL_WORK) $(LANE_FINAL_FRAME)
LANE_FINAL_ORFS_BACK = $(call orfs,lane,$(LANE_FINAL_RTL),back_end.mk) WORK_HOME=$(LANE_FINAL_WORK) NUM_CORES=$(FLOW_BACK_CORES)
LANE_FINAL_STAMPS := $(LANE_FINAL_WORK)/stamps

LANE_FINAL_SYNTH_HASH := $(call flow_text_hash,$(FINAL_RTL_HASH) $(LANE_SYNTH_HASH))
LANE_FINAL_FLOORPLAN_HASH := $(call flow_text_hash,$(LANE_FINAL_SYNTH_HASH) $(LANE_FLOORPLAN_HASH) $(call flow_hash,flow/lane/final.mk $(FRAME_SCRIPTS)))
LANE_FINAL_PLACE_HASH := $(call flow_text_hash,$(LANE_FINAL_FLOORPLAN_HASH) $(call flow_hash,flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl))

$(LANE_FINAL_STAMPS)/synth-$(LANE_FINAL_SYNTH_HASH): | $(FINAL_RTL_TREE)
	$(flow_inputs) why $@
	mkdir -p $(LANE_FINAL_STAMPS)
	rm -f $(LANE_FINAL_STAMPS)/*
	$(LANE_FINAL_ORFS) clean_synth
	$(LANE_FINAL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(flow_inputs) write $@
	touch $@

$(LANE_FINAL_STAMPS)/floorplan-$(LANE_FINAL_FLOORPLAN_HASH): $(LANE_FINAL_STAMPS)/synth-$(LANE_FINAL_SYNTH_HASH) $(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_FINAL_STAMPS)/floorplan-* $(LANE_FINAL_STAMPS)/place-*
	$(LANE_FINAL_ORFS_FLOORPLAN) do-floorplan
	$(call flow_run,$(LANE_FINAL_ORFS_FLOORPLAN),frame_check,$(LANE_FINAL_RESULTS)/2_floorplan.odb)
	$(flow_inputs) write $@
	touch $@

$(LANE_FINAL_STAMPS)/place-$(LANE_FINAL_PLACE_HASH): $(LANE_FINAL_STAMPS)/floorplan-$(LANE_FINAL_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_FINAL_STAMPS)/place-* $(LANE_FINAL_STAMPS)/cts-* $(LANE_FINAL_STAMPS)/grt-* $(LANE_FINAL_STAMPS)/route-* $(LANE_FINAL_STAMPS)/final-*
	$(LANE_FINAL_ORFS) do-place
	$(flow_inputs) write $@
	touch $@

$(eval $(call flow_back_end,LANE_FINAL,lane,$(LANE_FINAL_STAMPS),$(LANE_FINAL_PLACE_HASH),,))

# Timing ECO, with the base lane's margins, then a route repair of the wires that sign-off's
# routing check finds in the final lane (flow/lane/final_route_fix.rpt)
LANE_FINAL_ECO_RESULTS := $(LANE_FINAL_WORK)/results/asap7/lane/eco
LANE_FINAL_ECO_HASH := $(call flow_text_hash,$(LANE_FINAL_FINAL_HASH) $(LANE_ECO_SETTINGS) $(call flow_hash,flow/scripts/eco.tcl flow/scripts/eco_route_fix.tcl flow/lane/final_route_fix.rpt))
LANE_FINAL_ORFS_ECO = $(LANE_FINAL_ORFS_BACK) FLOW_VARIANT=eco

$(LANE_FINAL_STAMPS)/eco-$(LANE_FINAL_ECO_HASH): $(LANE_FINAL_STAMPS)/final-$(LANE_FINAL_FINAL_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_FINAL_STAMPS)/eco-*
	rm -rf $(LANE_FINAL_ECO_RESULTS)
	mkdir -p $(LANE_FINAL_ECO_RESULTS)
	$(LANE_FINAL_ORFS_ECO) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(LANE_FINAL_RESULTS) $(LANE_ECO_SETTINGS)
	grep -q "^eco: .* nets to route" $(LANE_FINAL_WORK)/logs/asap7/lane/eco/6_0_eco.log
	$(LANE_FINAL_ORFS_ECO) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_route_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_route_fix \
	  ECO_ROUTE_REPORT=$(FLOW_REPO)/flow/lane/final_route_fix.rpt
	$(LANE_FINAL_ORFS_ECO) do-6_report do-gds
	$(flow_inputs) write $@
	touch $@

LANE_FINAL_VIEWS := $(LANE_FINAL_WORK)/views
LANE_FINAL_EARLY_VIEWS := $(LANE_FINAL_WORK)/views_early
$(eval $(call lane_views,LANE_FINAL_EARLY_VIEWS,views_early,cts-$(LANE_FINAL_CTS_HASH),$(LANE_FINAL_EARLY_VIEWS),4_cts,,LANE_FINAL_ORFS,$(LANE_FINAL_STAMPS)))
$(eval $(call lane_views,LANE_FINAL_VIEWS,views,eco-$(LANE_FINAL_ECO_HASH),$(LANE_FINAL_VIEWS),6_final,FLOW_VARIANT=eco,LANE_FINAL_ORFS,$(LANE_FINAL_STAMPS)))

.PHONY: lane-final-synth lane-final-floorplan lane-final-place lane-final-cts lane-final-grt lane-final-route lane-final-eco lane-final-early-views lane-final-views
lane-final-synth: $(LANE_FINAL_STAMPS)/synth-$(LANE_FINAL_SYNTH_HASH)
lane-final-floorplan: $(LANE_FINAL_STAMPS)/floorplan-$(LANE_FINAL_FLOORPLAN_HASH)
lane-final-place: $(LANE_FINAL_STAMPS)/place-$(LANE_FINAL_PLACE_HASH)
lane-final-cts: $(LANE_FINAL_STAMPS)/cts-$(LANE_FINAL_CTS_HASH)
lane-final-grt: $(LANE_FINAL_STAMPS)/grt-$(LANE_FINAL_GRT_HASH)
lane-final-route: $(LANE_FINAL_STAMPS)/route-$(LANE_FINAL_ROUTE_HASH)
lane-final-eco: $(LANE_FINAL_STAMPS)/eco-$(LANE_FINAL_ECO_HASH)
lane-final-early-views: $(LANE_FINAL_STAMPS)/views_early-$(LANE_FINAL_EARLY_VIEWS_HASH)
lane-final-views: $(LANE_FINAL_STAMPS)/views-$(LANE_FINAL_VIEWS_HASH)
	diff $(LANE_FINAL_EARLY_VIEWS)/vlc_lane.lef $(LANE_FINAL_VIEWS)/vlc_lane.lef
	python3 flow/scripts/lef_equal.py $(LANE_VIEWS)/vlc_lane.lef $(LANE_FINAL_VIEWS)/vlc_lane.lef
	sed -E '0,/RECT  1.08 /s//RECT  1.09 /' $(LANE_FINAL_VIEWS)/vlc_lane.lef > $(LANE_FINAL_WORK)/vlc_lane_bad.lef
	if python3 flow/scripts/lef_equal.py $(LANE_VIEWS)/vlc_lane.lef $(LANE_FINAL_WORK)/vlc_lane_bad.lef; then \
	  echo "lef_equal passed an abstract with a moved shape"; exit 1; fi

# Cluster of the final revision, with the final revision's lanes
CLUSTER_FINAL_WORK := $(FLOW_WORK)/cluster-final
CLUSTER_FINAL_RESULTS := $(CLUSTER_FINAL_WORK)/results/asap7/cluster/base
CLUSTER_FINAL_RTL := $(patsubst rtl/%,$(FINAL_ROOT)/rtl/%,$(RTL_COMMON)) \
  $(sort $(patsubst rtl/%,$(FINAL_ROOT)/rtl/%,$(wildcard rtl/top/*.sv)) $(FINAL_ROOT)/rtl/top/vlc_sum_add.sv)
CLUSTER_FINAL_FRONT := WORK_HOME=$(CLUSTER_FINAL_WORK) LANE_VIEWS=$(LANE_FINAL_EARLY_VIEWS)
CLUSTER_FINAL_ORFS = $(call orfs,cluster,$(CLUSTER_FINAL_RTL)) $(CLUSTER_FINAL_FRONT)
CLUSTER_FINAL_ORFS_FLOORPLAN = $(call orfs,cluster,$(CLUSTER_FINAL_RTL),final.mk) $(CLUSTER_FINAL_FRONT) \
  FRAME_BASE_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb
CLUSTER_FINAL_ORFS_BACK = $(call orfs,cluster,$(CLUSTER_FINAL_RTL),back_end.mk) WORK_HOME=$(CLUSTER_FINAL_WORK) \
  LANE_VIEWS=$(LANE_FINAL_VIEWS) ADDITIONAL_GDS=$(LANE_FINAL_ECO_RESULTS)/6_final.gds NUM_CORES=$(CLUSTER_BACK_CORES)
CLUSTER_FINAL_STAMPS := $(CLUSTER_FINAL_WORK)/stamps

CLUSTER_FINAL_SYNTH_HASH := $(call flow_text_hash,$(FINAL_RTL_HASH) $(CLUSTER_SYNTH_HASH) $(LANE_FINAL_EARLY_VIEWS_HASH))
CLUSTER_FINAL_FLOORPLAN_HASH := $(call flow_text_hash,$(CLUSTER_FINAL_SYNTH_HASH) $(CLUSTER_FLOORPLAN_HASH) $(call flow_hash,flow/cluster/final.mk $(FRAME_SCRIPTS)))
CLUSTER_FINAL_PLACE_HASH := $(call flow_text_hash,$(CLUSTER_FINAL_FLOORPLAN_HASH) $(CLUSTER_BACK_CORES) $(call flow_hash,flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl))

$(CLUSTER_FINAL_STAMPS)/synth-$(CLUSTER_FINAL_SYNTH_HASH): $(LANE_FINAL_STAMPS)/views_early-$(LANE_FINAL_EARLY_VIEWS_HASH) | $(FINAL_RTL_TREE)
	$(flow_inputs) why $@
	mkdir -p $(CLUSTER_FINAL_STAMPS)
	rm -f $(CLUSTER_FINAL_STAMPS)/*
	$(CLUSTER_FINAL_ORFS) clean_synth
	$(CLUSTER_FINAL_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(flow_inputs) write $@
	touch $@

$(CLUSTER_FINAL_STAMPS)/floorplan-$(CLUSTER_FINAL_FLOORPLAN_HASH): $(CLUSTER_FINAL_STAMPS)/synth-$(CLUSTER_FINAL_SYNTH_HASH) $(CLUSTER_STAMPS)/floorplan-$(CLUSTER_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_FINAL_STAMPS)/floorplan-* $(CLUSTER_FINAL_STAMPS)/place-* $(CLUSTER_FINAL_STAMPS)/cts-* $(CLUSTER_FINAL_STAMPS)/grt-* $(CLUSTER_FINAL_STAMPS)/route-* $(CLUSTER_FINAL_STAMPS)/final-*
	$(CLUSTER_FINAL_ORFS_FLOORPLAN) do-floorplan
	$(call flow_run,$(CLUSTER_FINAL_ORFS_FLOORPLAN),frame_check,$(CLUSTER_FINAL_RESULTS)/2_floorplan.odb)
	$(flow_inputs) write $@
	touch $@

$(CLUSTER_FINAL_STAMPS)/place-$(CLUSTER_FINAL_PLACE_HASH): $(CLUSTER_FINAL_STAMPS)/floorplan-$(CLUSTER_FINAL_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_FINAL_STAMPS)/place-* $(CLUSTER_FINAL_STAMPS)/cts-* $(CLUSTER_FINAL_STAMPS)/grt-* $(CLUSTER_FINAL_STAMPS)/route-* $(CLUSTER_FINAL_STAMPS)/final-*
	$(CLUSTER_FINAL_ORFS) do-place
	$(flow_inputs) write $@
	touch $@

$(eval $(call flow_back_end,CLUSTER_FINAL,cluster,$(CLUSTER_FINAL_STAMPS),$(CLUSTER_FINAL_PLACE_HASH),flow/scripts/cluster_route.tcl flow/scripts/pre_global_route.tcl,flow/scripts/post_cts_blocks.tcl,$(LANE_FINAL_STAMPS)/views-$(LANE_FINAL_VIEWS_HASH)))

CLUSTER_FINAL_ECO_RESULTS := $(CLUSTER_FINAL_WORK)/results/asap7/cluster/eco
CLUSTER_FINAL_ECO_HASH := $(call flow_text_hash,$(CLUSTER_FINAL_FINAL_HASH) $(LANE_FINAL_VIEWS_HASH) $(call flow_hash,flow/scripts/eco.tcl flow/scripts/lane_edge_nets.py))
CLUSTER_FINAL_ORFS_ECO = $(CLUSTER_FINAL_ORFS_BACK) FLOW_VARIANT=eco

$(CLUSTER_FINAL_STAMPS)/eco-$(CLUSTER_FINAL_ECO_HASH): $(CLUSTER_FINAL_STAMPS)/final-$(CLUSTER_FINAL_FINAL_HASH) $(LANE_FINAL_STAMPS)/views-$(LANE_FINAL_VIEWS_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_FINAL_STAMPS)/eco-*
	rm -rf $(CLUSTER_FINAL_ECO_RESULTS)
	mkdir -p $(CLUSTER_FINAL_ECO_RESULTS)
	python3 flow/scripts/lane_edge_nets.py $(CLUSTER_FINAL_RESULTS)/6_final.def vlc_lane 81000 157680 84 \
	  > $(CLUSTER_FINAL_ECO_RESULTS)/edge_nets.txt
	$(CLUSTER_FINAL_ORFS_ECO) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CLUSTER_FINAL_RESULTS) ECO_EDGE_NETS=$(CLUSTER_FINAL_ECO_RESULTS)/edge_nets.txt
	grep -q "^eco: .* nets to route" $(CLUSTER_FINAL_WORK)/logs/asap7/cluster/eco/6_0_eco.log
	cp $(CLUSTER_FINAL_ECO_RESULTS)/6_1_fill.odb $(CLUSTER_FINAL_ECO_RESULTS)/6_1_eco.odb
	cp $(CLUSTER_FINAL_ECO_RESULTS)/6_1_fill.sdc $(CLUSTER_FINAL_ECO_RESULTS)/6_1_eco.sdc
	$(flow_inputs) write $@
	touch $@

$(eval $(call eco_route_fix,$(CLUSTER_FINAL_STAMPS),$(CLUSTER_FINAL_STAMPS)/eco-$(CLUSTER_FINAL_ECO_HASH),$(CLUSTER_FINAL_ECO_HASH),CLUSTER_FINAL_ORFS_ECO,$(CLUSTER_FINAL_ECO_RESULTS),$(CLUSTER_FINAL_WORK)/reports/asap7/cluster/eco))
$(eval $(call eco_close,$(CLUSTER_FINAL_STAMPS),$(CLUSTER_FINAL_ECO_HASH),CLUSTER_FINAL_ORFS_ECO,$(CLUSTER_FINAL_ECO_RESULTS),$(CLUSTER_FINAL_WORK)/reports/asap7/cluster/eco))
CLUSTER_FINAL_ECO_DONE := $(CLUSTER_FINAL_STAMPS)/ecoclose-$(call flow_text_hash,$(CLUSTER_FINAL_ECO_HASH) $(ECO_CLOSE_SETTINGS) $(call flow_hash,flow/scripts/eco_route_fix.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_close.tcl))

.PHONY: cluster-final-synth cluster-final-floorplan cluster-final-place cluster-final-cts cluster-final-grt cluster-final-route cluster-final-eco
cluster-final-synth: $(CLUSTER_FINAL_STAMPS)/synth-$(CLUSTER_FINAL_SYNTH_HASH)
cluster-final-floorplan: $(CLUSTER_FINAL_STAMPS)/floorplan-$(CLUSTER_FINAL_FLOORPLAN_HASH)
cluster-final-place: $(CLUSTER_FINAL_STAMPS)/place-$(CLUSTER_FINAL_PLACE_HASH)
cluster-final-cts: $(CLUSTER_FINAL_STAMPS)/cts-$(CLUSTER_FINAL_CTS_HASH)
cluster-final-grt: $(CLUSTER_FINAL_STAMPS)/grt-$(CLUSTER_FINAL_GRT_HASH)
cluster-final-route: $(CLUSTER_FINAL_STAMPS)/route-$(CLUSTER_FINAL_ROUTE_HASH)
cluster-final-eco: $(CLUSTER_FINAL_ECO_DONE)

.PHONY: lane-final-macro-clocks
lane-final-macro-clocks: lane-final-cts
	$(call flow_run,$(LANE_FINAL_ORFS),macro_clocks,$(LANE_FINAL_RESULTS)/4_cts.odb)

.PHONY: lane-final-report cluster-final-report
lane-final-report: lane-final-place
	$(call flow_run,$(LANE_FINAL_ORFS),report_paths,$(LANE_FINAL_RESULTS)/3_place.odb,SIGNOFF_MODE=func)
	$(call gate_paths,$(LANE_FINAL_ORFS),$(LANE_FINAL_RESULTS)/3_place.odb,$(LANE_FINAL_WORK))
	$(call flow_run,$(LANE_FINAL_ORFS),layout_image,$(LANE_FINAL_RESULTS)/3_place.odb,IMAGE=$(FLOW_WORK)/lane_final_place.png)

cluster-final-report: cluster-final-place
	$(call flow_run,$(CLUSTER_FINAL_ORFS),report_paths,$(CLUSTER_FINAL_RESULTS)/3_place.odb,SIGNOFF_MODE=func)
	$(call flow_run,$(CLUSTER_FINAL_ORFS),layout_image,$(CLUSTER_FINAL_RESULTS)/3_place.odb,IMAGE=$(FLOW_WORK)/cluster_final_place.png)
