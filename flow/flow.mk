# Physical flow targets for the lane and the cluster (OpenROAD-flow-scripts)
#
# Each stage keeps its database under build/flow and leaves a stamp named by the hash of
# its inputs' content, so a stage reruns when an input changes and never because of a date.

FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_REPO)/build/flow
FLOW_HOME ?= /opt/orfs/flow
# Python with the klayout module, for the checks on GDS
PYTHON_EXE ?= python3

# DFFHQx4 has no scan twin. The platform sets this list, so it must come from make's command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_CORES := 4
# Threads of the stages after placement; results repeat at a fixed count. The base and
# final clusters run side by side (make -j2), 7 threads each on the machine's 15 cores.
FLOW_BACK_CORES := 8
CLUSTER_BACK_CORES := 7

# Stages are named by the hash of their inputs' content. A shell that fails to start gives
# make an empty result, which would name a stage that was never built, so it stops make.
flow_checked = $(if $(1),$(1),$(error flow: no hash of "$(2)": the shell gave nothing))
flow_hash = $(call flow_kept,flow_files,$(call flow_checked,$(firstword $(shell cat $(1) /dev/null 2>/dev/null | sha256sum)),$(1)),$(1))
flow_text_hash = $(call flow_kept,flow_record,$(call flow_checked,$(firstword $(shell echo '$(1)' | sha256sum)),$(1)),$(call flow_tokens,$(1)))

# Stage records
# Each hash keeps what it read under its own value, so that a stamp's recipe can list the
# inputs of its name and a missing stamp can be compared with its stage's newest stamp. A
# record holds the hashed text word by word, with each file list's content hash followed by
# its files: =text, %content, +file. Nothing here reaches a hash.
flow_kept = $(eval $(1)_$(2) := $$(3))$(2)
flow_tokens = $(foreach word,$(1),$(if $(filter undefined,$(origin flow_files_$(word))),=$(word),%$(word) $(addprefix +,$(flow_files_$(word)))))
flow_key = $(lastword $(subst -, ,$(notdir $(1))))
flow_closure = $(foreach key,$(1),$(if $(filter undefined,$(origin flow_record_$(key))),,$(key) \
  $(call flow_closure,$(foreach word,$(patsubst =%,%,$(filter =%,$(flow_record_$(key)))),$(call flow_key,$(word))))))
flow_records = $(foreach key,$(sort $(call flow_closure,$(1))),@$(key) $(flow_record_$(key)))
flow_stamp_folders = $(LANE_STAMPS) $(CLUSTER_STAMPS) $(LANE_FINAL_STAMPS) $(CLUSTER_FINAL_STAMPS) $(FINAL_ROOT)

# The list is written before the stamp, so that no stamp of this flow is without one.
flow_inputs = python3 flow/scripts/stamp_inputs.py

# A stage's recipe, and a target that needs a stamp, get the records of that stamp's name.
# They are kept out of the environment of make's own shells, which would expand them at
# every hash.
$(FLOW_WORK)/%: export FLOW_STAMP_RECORDS = $(call flow_records,$(call flow_key,$@))
$(FLOW_WORK)/%: export FLOW_STAMP_FOLDERS = $(flow_stamp_folders)

# Lists for stamps built before the lists existed. A stamp gets one only if make computes
# its name now, since only then are its inputs the ones that make just read.
flow_built = $(foreach stamp,$(wildcard $(addsuffix /*-*,$(flow_stamp_folders))), \
  $(if $(filter undefined,$(origin flow_record_$(call flow_key,$(stamp)))),,$(stamp)))

.PHONY: stamp-inputs
stamp-inputs: export FLOW_STAMP_RECORDS = $(call flow_records,$(foreach stamp,$(flow_built),$(call flow_key,$(stamp))))
stamp-inputs:
	for stamp in $(flow_built); do test -e $$stamp.inputs || $(flow_inputs) write $$stamp; done

RTL_COMMON := rtl/common/vlc_pkg.sv $(filter-out rtl/common/vlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
# The lane comes in as a black box from its Liberty view, so its sources stay out.
CLUSTER_RTL ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

orfs = env -u SIGNOFF_MODE -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_REPO)/flow/$(1)/$(if $(3),$(3),config.mk) WORK_HOME=$(FLOW_WORK)/$(1) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(addprefix $(FLOW_REPO)/,$(2))'

# Clock tree, global route, detailed route and the final stage, at both levels
# (LEVEL, its folder, its stamps, the hash of its placement, its global route hook, its own
# clock tree hook, and a stamp that its tree also waits for)
define flow_back_end
$(1)_CTS_HASH := $$(call flow_text_hash,$(4) $(notdir $(7)) $$(call flow_hash,flow/$(2)/back_end.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/scan_stitch.tcl $(6)))
$(1)_GRT_HASH := $$(call flow_text_hash,$$($(1)_CTS_HASH) $$(call flow_hash,$(5)))
$(1)_ROUTE_HASH := $$($(1)_GRT_HASH)
$(1)_FINAL_HASH := $$(call flow_text_hash,$$($(1)_ROUTE_HASH) $$(call flow_hash,flow/scripts/pre_final_report.tcl))

$(3)/cts-$$($(1)_CTS_HASH): $(3)/place-$(4) $(7)
	$$(flow_inputs) why $$@
	rm -f $(3)/cts-* $(3)/grt-* $(3)/route-* $(3)/final-*
	$$($(1)_ORFS_BACK) clean_cts
	$$($(1)_ORFS_BACK) do-cts
	$$(flow_inputs) write $$@
	touch $$@

$(3)/grt-$$($(1)_GRT_HASH): $(3)/cts-$$($(1)_CTS_HASH)
	$$(flow_inputs) why $$@
	rm -f $(3)/grt-* $(3)/route-* $(3)/final-*
	$$($(1)_ORFS_BACK) do-5_1_grt
	$$(flow_inputs) write $$@
	touch $$@

$(3)/route-$$($(1)_ROUTE_HASH): $(3)/grt-$$($(1)_GRT_HASH)
	$$(flow_inputs) why $$@
	rm -f $(3)/route-* $(3)/final-*
	$$($(1)_ORFS_BACK) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(flow_inputs) write $$@
	touch $$@

$(3)/final-$$($(1)_FINAL_HASH): $(3)/route-$$($(1)_ROUTE_HASH)
	$$(flow_inputs) why $$@
	rm -f $(3)/final-*
	$$($(1)_ORFS_BACK) do-finish do-gds
	$$(flow_inputs) write $$@
	touch $$@
endef

# Lane
LANE_WORK := $(FLOW_WORK)/lane
LANE_RESULTS := $(LANE_WORK)/results/asap7/lane/base
LANE_ORFS = $(call orfs,lane,$(LANE_RTL))
LANE_ORFS_BACK = $(call orfs,lane,$(LANE_RTL),back_end.mk) NUM_CORES=$(FLOW_BACK_CORES)

LANE_SYNTH_HASH := $(call flow_text_hash,$(call flow_hash,$(LANE_RTL) constraints/lane.sdc flow/lane/config.mk) $(LANE_RTL) $(FLOW_DONT_USE))
LANE_FLOORPLAN_HASH := $(call flow_text_hash,$(LANE_SYNTH_HASH) $(call flow_hash,flow/scripts/lane_macros.tcl flow/scripts/keep_out.tcl flow/scripts/pins_from_table.tcl doc/pins_lane.rst flow/scripts/lane_pdn.tcl flow/scripts/scan_replace.tcl))
LANE_GLOBAL_HASH := $(call flow_text_hash,$(LANE_FLOORPLAN_HASH) $(call flow_hash,flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl))
LANE_PLACE_HASH := $(LANE_GLOBAL_HASH)

LANE_STAMPS := $(LANE_WORK)/stamps

$(LANE_STAMPS)/synth-$(LANE_SYNTH_HASH):
	$(flow_inputs) why $@
	ls $(LANE_RTL) constraints/lane.sdc >/dev/null
	mkdir -p $(LANE_STAMPS)
	rm -f $(LANE_STAMPS)/*
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(flow_inputs) write $@
	touch $@

$(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_HASH): $(LANE_STAMPS)/synth-$(LANE_SYNTH_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_STAMPS)/floorplan-* $(LANE_STAMPS)/global-* $(LANE_STAMPS)/place-*
	$(LANE_ORFS) do-floorplan
	$(flow_inputs) write $@
	touch $@

$(LANE_STAMPS)/global-$(LANE_GLOBAL_HASH): $(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_STAMPS)/global-* $(LANE_STAMPS)/place-* $(LANE_STAMPS)/cts-* $(LANE_STAMPS)/grt-* $(LANE_STAMPS)/route-* $(LANE_STAMPS)/final-*
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(flow_inputs) write $@
	touch $@

$(LANE_STAMPS)/place-$(LANE_PLACE_HASH): $(LANE_STAMPS)/global-$(LANE_GLOBAL_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_STAMPS)/place-* $(LANE_STAMPS)/cts-* $(LANE_STAMPS)/grt-* $(LANE_STAMPS)/route-* $(LANE_STAMPS)/final-*
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(flow_inputs) write $@
	touch $@

.PHONY: lane-synth lane-floorplan lane-global-place lane-place
lane-synth: $(LANE_STAMPS)/synth-$(LANE_SYNTH_HASH)
lane-floorplan: $(LANE_STAMPS)/floorplan-$(LANE_FLOORPLAN_HASH)
lane-global-place: $(LANE_STAMPS)/global-$(LANE_GLOBAL_HASH)
lane-place: $(LANE_STAMPS)/place-$(LANE_PLACE_HASH)

$(eval $(call flow_back_end,LANE,lane,$(LANE_STAMPS),$(LANE_PLACE_HASH),,))

# Lane views for the cluster, one corner a session
# The early views come from the lane with its tree and let the cluster floorplan and place
# while the lane routes. The cluster's tree and later stages read the views from the
# routed lane, whose abstract must equal the early one.
# (the variable, stamp name, stamp it waits for, folder, stage, variant, and the lane's ORFS
# command and stamps folder)
define lane_views
$(1)_HASH := $$(call flow_text_hash,$(3) $$(call flow_hash,flow/scripts/lane_views.tcl))

$(8)/$(2)-$$($(1)_HASH): $(8)/$(3)
	$$(flow_inputs) why $$@
	rm -f $(8)/$(2)-*
	mkdir -p $(4)
	for corner in slow fast typical; do \
	  $$($(7)) run $(6) CORNERS=$$$$corner TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' LANE_VIEWS=1 VIEW_SOURCE=$(5) \
	    VIEW_DIR=$(4) RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/lane_views.tcl \
	    RUN_LOG_NAME_STEM=$(2)_$$$$corner || exit 1; \
	done
	$$(flow_inputs) write $$@
	touch $$@
endef

# Timing ECO on the routed lane, as a variant of its own (eco), from which its final views,
# GDS and sign-off come. The margins are given here, so that they do not reach the stamps
# of the stages before.
LANE_ECO_RESULTS := $(LANE_WORK)/results/asap7/lane/eco
LANE_ECO_SETTINGS := ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=14 ECO_SLEW_MARGIN=10
LANE_ECO_HASH := $(call flow_text_hash,$(LANE_FINAL_HASH) $(LANE_ECO_SETTINGS) $(call flow_hash,flow/scripts/eco.tcl))
LANE_ORFS_ECO = $(LANE_ORFS_BACK) FLOW_VARIANT=eco

$(LANE_STAMPS)/eco-$(LANE_ECO_HASH): $(LANE_STAMPS)/final-$(LANE_FINAL_HASH)
	$(flow_inputs) why $@
	rm -f $(LANE_STAMPS)/eco-*
	rm -rf $(LANE_ECO_RESULTS)
	mkdir -p $(LANE_ECO_RESULTS)
	$(LANE_ORFS_ECO) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(LANE_RESULTS) $(LANE_ECO_SETTINGS)
	grep -q "^eco: .* nets to route" $(LANE_WORK)/logs/asap7/lane/eco/6_0_eco.log
	$(LANE_ORFS_ECO) do-6_report do-gds
	$(flow_inputs) write $@
	touch $@

.PHONY: lane-eco
lane-eco: $(LANE_STAMPS)/eco-$(LANE_ECO_HASH)

LANE_VIEWS := $(LANE_WORK)/views
LANE_EARLY_VIEWS := $(LANE_WORK)/views_early
$(eval $(call lane_views,LANE_EARLY_VIEWS,views_early,cts-$(LANE_CTS_HASH),$(LANE_EARLY_VIEWS),4_cts,,LANE_ORFS,$(LANE_STAMPS)))
$(eval $(call lane_views,LANE_VIEWS,views,eco-$(LANE_ECO_HASH),$(LANE_VIEWS),6_final,FLOW_VARIANT=eco,LANE_ORFS,$(LANE_STAMPS)))

.PHONY: lane-views lane-early-views
lane-early-views: $(LANE_STAMPS)/views_early-$(LANE_EARLY_VIEWS_HASH)
lane-views: $(LANE_STAMPS)/views-$(LANE_VIEWS_HASH)
	diff $(LANE_EARLY_VIEWS)/vlc_lane.lef $(LANE_VIEWS)/vlc_lane.lef

# Cluster
CLUSTER_WORK := $(FLOW_WORK)/cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/cluster/base
CLUSTER_ORFS = $(call orfs,cluster,$(CLUSTER_RTL))
CLUSTER_ORFS_BACK = $(call orfs,cluster,$(CLUSTER_RTL),back_end.mk) NUM_CORES=$(CLUSTER_BACK_CORES)
CLUSTER_STAMPS := $(CLUSTER_WORK)/stamps

# Synthesis writes the lane's abstract into its database, so the lane's views are an input
# from there on.
CLUSTER_SYNTH_HASH := $(call flow_text_hash,$(call flow_hash,$(CLUSTER_RTL) constraints/cluster.sdc flow/cluster/config.mk) $(CLUSTER_RTL) $(FLOW_DONT_USE) $(LANE_EARLY_VIEWS_HASH))
CLUSTER_FLOORPLAN_HASH := $(call flow_text_hash,$(CLUSTER_SYNTH_HASH) $(call flow_hash,flow/scripts/cluster_macros.tcl flow/scripts/cluster_mesh.tcl flow/scripts/keep_out.tcl flow/scripts/pins_from_table.tcl doc/pins_cluster.rst flow/scripts/cluster_pdn.tcl flow/scripts/cluster_post_pdn.tcl flow/scripts/lane_stacks.tcl flow/scripts/m7_reserve.tcl flow/scripts/cluster_route.tcl flow/scripts/scan_replace.tcl))
CLUSTER_PLACE_HASH := $(call flow_text_hash,$(CLUSTER_FLOORPLAN_HASH) $(CLUSTER_BACK_CORES) $(call flow_hash,flow/scripts/scan_stitch.tcl flow/scripts/post_global_place.tcl))

$(CLUSTER_STAMPS)/synth-$(CLUSTER_SYNTH_HASH): $(LANE_STAMPS)/views_early-$(LANE_EARLY_VIEWS_HASH)
	$(flow_inputs) why $@
	ls $(CLUSTER_RTL) constraints/cluster.sdc >/dev/null
	mkdir -p $(CLUSTER_STAMPS)
	rm -f $(CLUSTER_STAMPS)/*
	$(CLUSTER_ORFS) clean_synth
	$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(flow_inputs) write $@
	touch $@

$(CLUSTER_STAMPS)/floorplan-$(CLUSTER_FLOORPLAN_HASH): $(CLUSTER_STAMPS)/synth-$(CLUSTER_SYNTH_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_STAMPS)/floorplan-* $(CLUSTER_STAMPS)/place-* $(CLUSTER_STAMPS)/cts-* $(CLUSTER_STAMPS)/grt-* $(CLUSTER_STAMPS)/route-* $(CLUSTER_STAMPS)/final-*
	$(CLUSTER_ORFS) do-floorplan
	$(flow_inputs) write $@
	touch $@

$(CLUSTER_STAMPS)/place-$(CLUSTER_PLACE_HASH): $(CLUSTER_STAMPS)/floorplan-$(CLUSTER_FLOORPLAN_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_STAMPS)/place-* $(CLUSTER_STAMPS)/cts-* $(CLUSTER_STAMPS)/grt-* $(CLUSTER_STAMPS)/route-* $(CLUSTER_STAMPS)/final-*
	$(CLUSTER_ORFS) do-place
	$(flow_inputs) write $@
	touch $@

.PHONY: cluster-synth cluster-floorplan cluster-place
cluster-synth: $(CLUSTER_STAMPS)/synth-$(CLUSTER_SYNTH_HASH)
cluster-floorplan: $(CLUSTER_STAMPS)/floorplan-$(CLUSTER_FLOORPLAN_HASH)
cluster-place: $(CLUSTER_STAMPS)/place-$(CLUSTER_PLACE_HASH)

# Checks and reports on a placed level
# A check must fail on the bad floorplan under tests/cases, and must say why.
flow_run = $(1) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(2)$(if $(5),_$(5)) CHECK_ODB=$(3) $(4)

define flow_checks
	$(call flow_run,$(1),check_floorplan,$(2),$(4))
	$(call flow_run,$(1),vt_mix,$(2))
	if $(call flow_run,$(1),check_floorplan,$(2),CHECK_CASE=$(FLOW_REPO)/tests/cases/floorplan_bad.tcl $(4),bad) \
	  > $(3)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed the bad floorplan"; exit 1; fi
	grep -q "check_floorplan: [0-9]* failures" $(3)/check_floorplan_bad.log
endef

# The pin check must fail on a table that moves one pin (clk to x = 41 um).
define pin_check_bad
	sed -E 's/^(   "clk", "[a-z]+", "[A-Z]+", "M[0-9]", "[NSEW]", )"[0-9.]+"/\1"41.0000"/' $(3) > $(4)/pins_bad.rst
	! cmp -s $(3) $(4)/pins_bad.rst
	if $(call flow_run,$(1),pin_check,$(2),PIN_TABLE_FILE=$(4)/pins_bad.rst,bad) > $(4)/pin_check_bad.log 2>&1; then \
	  echo "pin_check passed a table with a moved pin"; exit 1; fi
	grep -q "pins_from_table: clk is at .* the table gives" $(4)/pin_check_bad.log
endef

# Register-file clock gates at placement: no path from the scanner's pick to a gate enable or
# read address, and the check fails when another unit (the mask queue) is named instead
define gate_paths
	$(call flow_run,$(1),gate_paths,$(2))
	if $(call flow_run,$(1),gate_paths,$(2),GATE_PATHS_FROM=u_mask,bad) > $(3)/gate_paths_bad.log 2>&1; then \
	  echo "gate_paths passed paths from the mask queue"; exit 1; fi
	grep -q "gate_paths: FAIL .* from u_mask" $(3)/gate_paths_bad.log
endef

# Register-file clock arrival against the registers' at both corners, after the tree
.PHONY: lane-macro-clocks
lane-macro-clocks: lane-cts
	$(call flow_run,$(LANE_ORFS),macro_clocks,$(LANE_RESULTS)/4_cts.odb)

.PHONY: lane-check cluster-check lane-report cluster-report
lane-check: lane-place
	$(call flow_checks,$(LANE_ORFS),$(LANE_RESULTS)/3_place.odb,$(LANE_WORK))

cluster-check: cluster-place
	$(call flow_checks,$(CLUSTER_ORFS),$(CLUSTER_RESULTS)/3_place.odb,$(CLUSTER_WORK))

lane-report: lane-place
	$(call flow_run,$(LANE_ORFS),report_paths,$(LANE_RESULTS)/3_place.odb,SIGNOFF_MODE=func)
	$(call gate_paths,$(LANE_ORFS),$(LANE_RESULTS)/3_place.odb,$(LANE_WORK))
	$(call flow_run,$(LANE_ORFS),layout_image,$(LANE_RESULTS)/3_place.odb,IMAGE=$(FLOW_WORK)/lane_place.png)

cluster-report: cluster-place
	$(call flow_run,$(CLUSTER_ORFS),report_paths,$(CLUSTER_RESULTS)/3_place.odb,SIGNOFF_MODE=func)
	$(call flow_run,$(CLUSTER_ORFS),layout_image,$(CLUSTER_RESULTS)/3_place.odb,IMAGE=$(FLOW_WORK)/cluster_place.png)

# CI: the lane through global placement, then its constraints, macros, supplies and floorplan
.PHONY: ci-lane-place
ci-lane-place: lane-global-place
	$(call flow_run,$(LANE_ORFS),ci_checks,$(LANE_RESULTS)/3_3_place_gp.odb) > $(LANE_WORK)/ci_checks.log 2>&1 \
	  || { tail -20 $(LANE_WORK)/ci_checks.log; exit 1; }
	if sed -n '/ci_checks: sdc begin/,/ci_checks: check_setup end/p' $(LANE_WORK)/ci_checks.log \
	  | grep -E 'WARNING|Warning|ERROR|Error'; then \
	  echo "ci-lane-place: the constraints or check_setup gave the warnings above"; exit 1; fi
	grep -q "ci_checks: pass" $(LANE_WORK)/ci_checks.log
	$(call flow_run,$(LANE_ORFS),pin_check,$(LANE_RESULTS)/3_3_place_gp.odb)
	$(call pin_check_bad,$(LANE_ORFS),$(LANE_RESULTS)/3_3_place_gp.odb,doc/pins_lane.rst,$(LANE_WORK))
	$(call flow_checks,$(LANE_ORFS),$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_WORK),CHECK_STAGE=global)

$(eval $(call flow_back_end,CLUSTER,cluster,$(CLUSTER_STAMPS),$(CLUSTER_PLACE_HASH),flow/scripts/cluster_route.tcl flow/scripts/pre_global_route.tcl,flow/scripts/post_cts_blocks.tcl,$(LANE_STAMPS)/views-$(LANE_VIEWS_HASH)))

.PHONY: lane-cts lane-grt lane-route lane-finish cluster-cts cluster-grt cluster-route cluster-finish
lane-cts: $(LANE_STAMPS)/cts-$(LANE_CTS_HASH)
lane-grt: $(LANE_STAMPS)/grt-$(LANE_GRT_HASH)
lane-route: $(LANE_STAMPS)/route-$(LANE_ROUTE_HASH)
lane-finish: $(LANE_STAMPS)/final-$(LANE_FINAL_HASH)
cluster-cts: $(CLUSTER_STAMPS)/cts-$(CLUSTER_CTS_HASH)
cluster-grt: $(CLUSTER_STAMPS)/grt-$(CLUSTER_GRT_HASH)
cluster-route: $(CLUSTER_STAMPS)/route-$(CLUSTER_ROUTE_HASH)
cluster-finish: $(CLUSTER_STAMPS)/final-$(CLUSTER_FINAL_HASH)

# Timing ECO on the routed cluster, as a variant of its own (eco): the final report and the
# GDS then run on its result, and sign-off reads that variant.
CLUSTER_ECO_RESULTS := $(CLUSTER_WORK)/results/asap7/cluster/eco
CLUSTER_ECO_HASH := $(call flow_text_hash,$(CLUSTER_FINAL_HASH) $(LANE_VIEWS_HASH) $(call flow_hash,flow/scripts/eco.tcl flow/scripts/lane_edge_nets.py))
CLUSTER_ORFS_ECO = $(CLUSTER_ORFS_BACK) FLOW_VARIANT=eco

$(CLUSTER_STAMPS)/eco-$(CLUSTER_ECO_HASH): $(CLUSTER_STAMPS)/final-$(CLUSTER_FINAL_HASH) $(LANE_STAMPS)/views-$(LANE_VIEWS_HASH)
	$(flow_inputs) why $@
	rm -f $(CLUSTER_STAMPS)/eco-*
	rm -rf $(CLUSTER_ECO_RESULTS)
	mkdir -p $(CLUSTER_ECO_RESULTS)
	python3 flow/scripts/lane_edge_nets.py $(CLUSTER_RESULTS)/6_final.def vlc_lane 81000 157680 84 \
	  > $(CLUSTER_ECO_RESULTS)/edge_nets.txt
	$(CLUSTER_ORFS_ECO) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(CLUSTER_RESULTS) ECO_EDGE_NETS=$(CLUSTER_ECO_RESULTS)/edge_nets.txt
	grep -q "^eco: .* nets to route" $(CLUSTER_WORK)/logs/asap7/cluster/eco/6_0_eco.log
	cp $(CLUSTER_ECO_RESULTS)/6_1_fill.odb $(CLUSTER_ECO_RESULTS)/6_1_eco.odb
	cp $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc $(CLUSTER_ECO_RESULTS)/6_1_eco.sdc
	$(flow_inputs) write $@
	touch $@

# Route repair of what the ECO's router left (eco_route_fix.tcl), then the final report and
# GDS; it starts again from the ECO's own result each time. A slew round (eco_slew.tcl)
# follows on the repaired and extracted layout, with its own route repair.
# (stamps, ECO stamp, its hash, ECO command, results, reports)
define eco_route_fix
$(1)/ecofix-$$(call flow_text_hash,$(3) $$(call flow_hash,flow/scripts/eco_route_fix.tcl)): $(2)
	$$(flow_inputs) why $$@
	rm -f $(1)/ecofix-*
	cp $(5)/6_1_eco.odb $(5)/6_1_fill.odb
	cp $(5)/6_1_eco.sdc $(5)/6_1_fill.sdc
	$$($(4)) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_route_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_route_fix \
	  ECO_ROUTE_REPORT=$(6)/eco_route_drc.rpt
	$$($(4)) do-6_report do-gds
	cp $(5)/6_final.odb $(5)/6_fix.odb
	cp $(5)/6_final.spef $(5)/6_fix.spef
	$$(flow_inputs) write $$@
	touch $$@

$(1)/ecoslew-$$(call flow_text_hash,$(3) $$(call flow_hash,flow/scripts/eco_route_fix.tcl flow/scripts/eco_slew.tcl)): $(1)/ecofix-$$(call flow_text_hash,$(3) $$(call flow_hash,flow/scripts/eco_route_fix.tcl))
	$$(flow_inputs) why $$@
	rm -f $(1)/ecoslew-* $(6)/eco_slew_drc.rpt
	rm -rf $(5)/slew
	$$($(4)) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew
	if [ -e $(6)/eco_slew_drc.rpt ]; then \
	  $$($(4)) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_route_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_slew_route_fix \
	    ECO_ROUTE_REPORT=$(6)/eco_slew_drc.rpt && \
	  $$($(4)) do-6_report do-gds; \
	else \
	  cp $(5)/6_fix.odb $(5)/6_final.odb && cp $(5)/6_fix.spef $(5)/6_final.spef; \
	fi
	$$(flow_inputs) write $$@
	touch $$@
endef

# Closing round (eco_close.tcl) after the slew round, on its extracted result, which it saves
# in slew/ on its first run and starts from each time: clock sinks over ECO_CLOCK_SLEW ps at SS
# (73.8 ps at TT against sign-off's 60 is 80.1 at SS) move to a nearer leaf net, and setup
# misses get sizing only, nets over ECO_CLOSE_FANOUT loads on them split loads, and hold under the
# ECO's hold margin a repair to it. With nothing to repair the slew round's result stands.
ECO_CLOSE_SETTINGS := ECO_CLOCK_SLEW=60 ECO_CLOCK_SKEW=10 ECO_CLOCK_FANOUT=20 ECO_CLOSE_SETUP_MARGIN=25 \
  ECO_CLOSE_FANOUT=32 ECO_CLOSE_SPLIT_CELL=BUFx12f_ASAP7_75t_SL
ECO_CLOSE_FILES := 6_final.odb 6_final.spef 6_final.gds 6_final.def 6_final.v 6_1_fill.odb 6_1_fill.sdc

# (stamps, ECO stamp's hash, ECO command, results, reports)
define eco_close
$(1)/ecoclose-$$(call flow_text_hash,$(2) $(ECO_CLOSE_SETTINGS) $$(call flow_hash,flow/scripts/eco_route_fix.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_close.tcl)): $(1)/ecoslew-$$(call flow_text_hash,$(2) $$(call flow_hash,flow/scripts/eco_route_fix.tcl flow/scripts/eco_slew.tcl))
	$$(flow_inputs) why $$@
	rm -f $(1)/ecoclose-* $(5)/eco_close_drc.rpt
	if [ ! -d $(4)/slew ]; then \
	  mkdir $(4)/slew.new && for f in $(ECO_CLOSE_FILES); do cp $(4)/$$$$f $(4)/slew.new/ || exit 1; done && \
	  mv $(4)/slew.new $(4)/slew; \
	fi
	$$($(3)) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_close.tcl RUN_LOG_NAME_STEM=6_0_eco_close $(ECO_CLOSE_SETTINGS)
	if [ -e $(5)/eco_close_drc.rpt ]; then \
	  $$($(3)) run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/eco_route_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_close_route_fix \
	    ECO_ROUTE_REPORT=$(5)/eco_close_drc.rpt && \
	  $$($(3)) do-6_report do-gds; \
	else \
	  for f in $(ECO_CLOSE_FILES); do cp $(4)/slew/$$$$f $(4)/$$$$f || exit 1; done; \
	fi
	$$(flow_inputs) write $$@
	touch $$@
endef

$(eval $(call eco_route_fix,$(CLUSTER_STAMPS),$(CLUSTER_STAMPS)/eco-$(CLUSTER_ECO_HASH),$(CLUSTER_ECO_HASH),CLUSTER_ORFS_ECO,$(CLUSTER_ECO_RESULTS),$(CLUSTER_WORK)/reports/asap7/cluster/eco))
$(eval $(call eco_close,$(CLUSTER_STAMPS),$(CLUSTER_ECO_HASH),CLUSTER_ORFS_ECO,$(CLUSTER_ECO_RESULTS),$(CLUSTER_WORK)/reports/asap7/cluster/eco))
CLUSTER_ECO_DONE := $(CLUSTER_STAMPS)/ecoclose-$(call flow_text_hash,$(CLUSTER_ECO_HASH) $(ECO_CLOSE_SETTINGS) $(call flow_hash,flow/scripts/eco_route_fix.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_close.tcl))

.PHONY: cluster-eco
cluster-eco: $(CLUSTER_ECO_DONE)

# Feed points of the cluster's bumps for sign-off, from the floorplan's grid
.PHONY: cluster-bumps
cluster-bumps: cluster-floorplan
	$(call flow_run,$(CLUSTER_ORFS),bump_sources,$(CLUSTER_RESULTS)/2_floorplan.odb,BUMP_FILE=$(FLOW_REPO)/signoff/cluster_bumps.toml)

# Outline and pin positions of both levels for the specification, from the final layouts
.PHONY: pin-tables
pin-tables: lane-eco cluster-eco
	$(call flow_run,$(LANE_ORFS),pin_table,$(LANE_ECO_RESULTS)/6_final.odb,PIN_TABLE=$(FLOW_REPO)/doc/pins_lane.rst)
	$(call flow_run,$(CLUSTER_ORFS),pin_table,$(CLUSTER_ECO_RESULTS)/6_final.odb,PIN_TABLE=$(FLOW_REPO)/doc/pins_cluster.rst)

# Picture of the cluster's global-route congestion after the tree (R4), for the run record
.PHONY: cluster-congestion
cluster-congestion: cluster-cts
	QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS_BACK) NUM_CORES=2 run RUN_SCRIPT=$(FLOW_REPO)/flow/scripts/congestion_image.tcl \
	  RUN_LOG_NAME_STEM=congestion_image IMAGE=$(FLOW_WORK)/cluster_congestion.png

# Cluster abstract with the reserved M7 tracks free (P1), and its check, which must fail on
# the flow's own abstract, where all of M7 is obstructed
define cluster_abstract
	$(call flow_run,$(CLUSTER_ORFS),cluster_abstract,$(1),ABSTRACT_LEF=$(2)/vlc_cluster.lef BAND_FILE=$(2)/m7_bands.txt,$(3))
	python3 flow/scripts/check_abstract.py $(2)/vlc_cluster.lef $(2)/m7_bands.txt
	if python3 flow/scripts/check_abstract.py $(2)/vlc_cluster.lef.raw $(2)/m7_bands.txt > $(2)/check_abstract_bad.log 2>&1; then \
	  echo "check_abstract passed an abstract that obstructs all of M7"; exit 1; fi
	grep -q "check_abstract: FAIL .* reserved M7 bands are blocked" $(2)/check_abstract_bad.log
endef

CLUSTER_FLOORPLAN_VIEWS := $(CLUSTER_WORK)/floorplan_views
.PHONY: cluster-abstract-check
cluster-abstract-check: cluster-floorplan
	mkdir -p $(CLUSTER_FLOORPLAN_VIEWS)
	$(call cluster_abstract,$(CLUSTER_RESULTS)/2_floorplan.odb,$(CLUSTER_FLOORPLAN_VIEWS),floorplan)

# Routed M7 against the reserved tracks (P2), on the final GDS; the check must see one wire
# planted in a band.
define cluster_m7_check
	$(PYTHON_EXE) flow/scripts/check_m7.py $(1) $(2)/m7_bands.txt
	if $(PYTHON_EXE) flow/scripts/check_m7.py $(1) $(2)/m7_bands.txt PLANT > $(2)/check_m7_bad.log 2>&1; then \
	  echo "check_m7 passed a layout with a wire in a reserved band"; exit 1; fi
	grep -q "check_m7: FAIL 1 M7 shapes in the" $(2)/check_m7_bad.log
endef
