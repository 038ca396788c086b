# Trenton-VLC build and test entry points
SHELL := /bin/bash
export TMPDIR := /tmp

RTL_COMMON := rtl/common/vlc_pkg.sv $(filter-out rtl/common/vlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL := $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
MACRO_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
SIGNOFF_JOBS ?= 8

.PHONY: all ci lint function mutants early model-unit reset-x signoff clean

all: lint

# SYNCASYNCNET: a register-file gate's enable enters the clock gate's latch model and the
# wrapper's assertion, which samples it on clk; both uses are meant.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
	  --top-module vlc_cluster $(RTL) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.v tests/cells/ICGx4_ASAP7_75t_L.v

# Bench and design checks of both levels
function:
	signoff run signoff/lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-lane
	signoff run signoff/cluster.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-cluster

mutants:
	signoff run signoff/lane.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-lane
	signoff run signoff/cluster.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants-cluster

# Constraints and taps of both levels, before routing
LANE_PLACED := build/flow/lane/results/asap7/lane/base/3_3_place_gp.odb
CLUSTER_NETLIST := build/flow/cluster/results/asap7/cluster/base/1_2_yosys.v

early: ci-lane-place cluster-synth cluster-abstract-check
	signoff run signoff/lane.toml --early $(LANE_PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early-lane
	signoff run signoff/cluster.toml --early $(CLUSTER_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/early-cluster

# Reference model self-test
model-unit:
	$(MAKE) -C tests/unit/model

# Four-state reset simulation, and its failure on an RTL copy that loses a reset
reset-x:
	sh tests/reset/run.sh
	rm -rf build/reset_x/fault
	mkdir -p build/reset_x/fault
	cp -r rtl build/reset_x/fault/
	patch -s -d build/reset_x/fault -p1 < tests/faults/lost_completion_reset.patch
	if RTL_DIR=build/reset_x/fault/rtl sh tests/reset/run.sh > build/reset_x/fault.log 2>&1; then \
	  echo "reset-x passed an RTL with a lost reset"; exit 1; fi
	grep -q "^RESET X FAIL" build/reset_x/fault.log

# Bench and design checks of the final revision, from its patched copy
.PHONY: function-final
function-final: final-tree
	signoff run signoff/lane-final.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-lane-final
	signoff run signoff/cluster-final.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function-cluster-final

# Continuous integration
ci: reset-x duty duty-fault duty-reads density density-fault
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-lane
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-cluster
	$(MAKE) function-final reset-x-final duty-final density-final
	$(MAKE) early

# Sign-off of both revisions at both levels from the committed files: layouts to GDS, the
# lanes' views, the command at each level, then our own checks. Every part runs and leaves its
# exit status in build/signoff/status; the target fails at the end if any part failed. With
# make -j2 a lane's sign-off (SIGNOFF_LANE_JOBS) runs beside a cluster's back end, and our own
# checks beside a cluster's sign-off. SIGNOFF_ARGS=--record writes the figures into
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LANE_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_PARTS := lane cluster own lane-final cluster-final own-final

# A recipe line that calls $(MAKE) runs under make -n too, so the status is written only when
# make really runs.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))
keep_status = $(if $(dry_run),true,echo $$? > $(SIGNOFF_STATUS)/$(1))

# (part, configuration, jobs)
define signoff_part
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/$(1)
	signoff run signoff/$(2).toml $(SIGNOFF_ARGS) -j $(3) --out build/signoff/$(2); \
	  echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

.PHONY: signoff-lane signoff-cluster signoff-own signoff-lane-final signoff-cluster-final signoff-own-final
signoff-lane: lane-eco lane-views
	$(call signoff_part,lane,lane,$(SIGNOFF_LANE_JOBS))

# The cluster's check of its levels reads the lane's report, so it comes after the lane's.
signoff-cluster: cluster-eco signoff-lane
	$(call signoff_part,cluster,cluster,$(SIGNOFF_JOBS))

signoff-lane-final: final-tree lane-final-eco lane-final-views lane-eco
	$(call signoff_part,lane-final,lane-final,$(SIGNOFF_LANE_JOBS))

signoff-cluster-final: final-tree cluster-final-eco cluster-eco signoff-lane-final
	$(call signoff_part,cluster-final,cluster-final,$(SIGNOFF_JOBS))

signoff-own: lane-eco cluster-eco
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/own
	$(MAKE) -k reset-x duty duty-fault duty-reads lane-report scan-shift flat-timing layout-checks; $(call keep_status,own)

signoff-own-final: lane-final-eco cluster-final-eco
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/own-final
	$(MAKE) -k reset-x-final duty-final lane-final-report scan-shift-final flat-timing-final final-layout-checks; $(call keep_status,own-final)

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null); \
	  echo "signoff: $$part exit status $${code:-missing}"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# Pictures of both signed-off clusters from their merged GDS, with the lanes' cells and no mesh
.PHONY: cluster-pictures
CLUSTER_PICTURE_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
cluster-pictures: cluster-eco cluster-final-eco
	$(PYTHON_EXE) flow/scripts/gds_image.py build/flow/cluster/results/asap7/cluster/eco/6_final.gds \
	  runs/cluster_signoff_gds.png $(CLUSTER_PICTURE_LEFS)
	$(PYTHON_EXE) flow/scripts/gds_image.py build/flow/cluster-final/results/asap7/cluster/eco/6_final.gds \
	  runs/cluster_final_signoff_gds.png $(CLUSTER_PICTURE_LEFS)

# Four-state reset simulation of the final revision's RTL
.PHONY: reset-x-final
reset-x-final: final-tree
	sh build/final/tests/reset/run.sh

# Floorplan rules, Vt mix, pins and utilization on the final layouts. The lane's utilization
# is the requirements' 44% in the base and at most 48% in the final revision; the check must
# fail on bounds that the base misses.
LANE_UTILIZATION_LIMITS := 43.5 44.5
LANE_FINAL_UTILIZATION_LIMITS := 38 48

# (ORFS command, database)
define layout_checks
	$(call flow_run,$(1),check_floorplan,$(2),,final)
	$(call flow_run,$(1),vt_mix,$(2),,final)
	$(call flow_run,$(1),pin_check,$(2),,final)
endef

.PHONY: layout-checks final-layout-checks lane-layout-checks cluster-layout-checks lane-final-layout-checks cluster-final-layout-checks
layout-checks: lane-layout-checks cluster-layout-checks
final-layout-checks: lane-final-layout-checks cluster-final-layout-checks

lane-layout-checks: lane-eco
	$(call layout_checks,$(LANE_ORFS),$(LANE_ECO_RESULTS)/6_final.odb)
	$(call flow_run,$(LANE_ORFS),utilization,$(LANE_ECO_RESULTS)/6_final.odb,UTILIZATION_LIMITS='$(LANE_UTILIZATION_LIMITS)',final)
	if $(call flow_run,$(LANE_ORFS),utilization,$(LANE_ECO_RESULTS)/6_final.odb,UTILIZATION_LIMITS='30 40',bad) \
	  > $(LANE_WORK)/utilization_bad.log 2>&1; then echo "utilization passed bounds that the lane misses"; exit 1; fi
	grep -q "utilization: FAIL" $(LANE_WORK)/utilization_bad.log

CLUSTER_FINAL_VIEWS := $(CURDIR)/build/flow/cluster/final_views
cluster-layout-checks: cluster-eco
	$(call layout_checks,$(CLUSTER_ORFS),$(CLUSTER_ECO_RESULTS)/6_final.odb)
	mkdir -p $(CLUSTER_FINAL_VIEWS)
	$(call cluster_abstract,$(CLUSTER_ECO_RESULTS)/6_final.odb,$(CLUSTER_FINAL_VIEWS),final)
	$(call cluster_m7_check,$(CLUSTER_ECO_RESULTS)/6_final.gds,$(CLUSTER_FINAL_VIEWS))

# The final revision also keeps the base's pins, macro places and grid (frame_check).
lane-final-layout-checks: lane-final-eco
	$(call layout_checks,$(LANE_FINAL_ORFS),$(LANE_FINAL_ECO_RESULTS)/6_final.odb)
	$(call flow_run,$(LANE_FINAL_ORFS),utilization,$(LANE_FINAL_ECO_RESULTS)/6_final.odb,UTILIZATION_LIMITS='$(LANE_FINAL_UTILIZATION_LIMITS)',final)
	$(call flow_run,$(LANE_FINAL_ORFS_FLOORPLAN),frame_check,$(LANE_FINAL_ECO_RESULTS)/6_final.odb,,final)
	if $(call flow_run,$(LANE_FINAL_ORFS_FLOORPLAN),frame_check,$(LANE_FINAL_ECO_RESULTS)/6_final.odb,CHECK_CASE=$(FLOW_REPO)/tests/cases/frame_bad.tcl,bad) \
	  > $(LANE_FINAL_WORK)/frame_check_bad.log 2>&1; then echo "frame_check passed a moved pin and a missing strap"; exit 1; fi
	grep -q "frame_check: [0-9]* differences" $(LANE_FINAL_WORK)/frame_check_bad.log

CLUSTER_FINAL_REV_VIEWS := $(CURDIR)/build/flow/cluster-final/final_views
cluster-final-layout-checks: cluster-final-eco
	$(call layout_checks,$(CLUSTER_FINAL_ORFS),$(CLUSTER_FINAL_ECO_RESULTS)/6_final.odb)
	$(call flow_run,$(CLUSTER_FINAL_ORFS_FLOORPLAN),frame_check,$(CLUSTER_FINAL_ECO_RESULTS)/6_final.odb,,final)
	mkdir -p $(CLUSTER_FINAL_REV_VIEWS)
	$(call cluster_abstract,$(CLUSTER_FINAL_ECO_RESULTS)/6_final.odb,$(CLUSTER_FINAL_REV_VIEWS),final)
	$(call cluster_m7_check,$(CLUSTER_FINAL_ECO_RESULTS)/6_final.gds,$(CLUSTER_FINAL_REV_VIEWS))

-include flow/flow.mk
-include flow/final.mk
-include flow/handoff.mk
-include model/murphi/model.mk
-include tests/scan/scan.mk
-include flow/flat_timing.mk
-include tests/duty/duty.mk
-include tests/density/density.mk

clean:
	rm -rf build/*
