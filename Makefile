# Trenton-VLC build and test entry points
SHELL := /bin/bash
export TMPDIR := /tmp

RTL_COMMON := rtl/common/vlc_pkg.sv $(filter-out rtl/common/vlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL := $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
MACRO_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
SIGNOFF_JOBS ?= 8

.PHONY: all ci lint function mutants early model-unit reset-x signoff final-checks clean

all: lint

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module vlc_cluster $(RTL) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.v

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

# Continuous integration
ci: reset-x
	signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-lane
	signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-cluster
	$(MAKE) early

# Sign-off of both levels from the committed files: layouts to GDS, the lane's views, the
# command at each level, then our own checks. Every part runs and leaves its exit status in
# build/signoff/status; the target fails at the end if any part failed. With make -j2 the
# lane's sign-off (SIGNOFF_LANE_JOBS) runs beside the cluster's back end, and our own checks
# beside the cluster's sign-off. SIGNOFF_ARGS=--record writes the figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LANE_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_STATUS := build/signoff/status

.PHONY: signoff-lane signoff-cluster signoff-own
signoff-lane: lane-eco lane-views
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/lane
	signoff run signoff/lane.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_LANE_JOBS) --out build/signoff/lane; \
	  echo $$? > $(SIGNOFF_STATUS)/lane

# The cluster's check of its levels reads the lane's report, so it comes after the lane's.
signoff-cluster: cluster-eco signoff-lane
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/cluster
	signoff run signoff/cluster.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/cluster; \
	  echo $$? > $(SIGNOFF_STATUS)/cluster

signoff-own: lane-eco cluster-eco
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/own
	$(MAKE) -k reset-x scan-shift flat-timing final-checks; echo $$? > $(SIGNOFF_STATUS)/own

signoff: signoff-lane signoff-cluster signoff-own
	status=0; \
	for part in lane cluster own; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null); \
	  echo "signoff: $$part exit status $${code:-missing}"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# Utilization, Vt mix and the floorplan rules on the final layouts
final-checks: lane-final-checks cluster-final-checks

.PHONY: lane-final-checks cluster-final-checks
CLUSTER_FINAL_VIEWS := build/flow/cluster/final_views
lane-final-checks: lane-eco
	$(call flow_run,$(LANE_ORFS),check_floorplan,$(LANE_ECO_RESULTS)/6_final.odb,,final)
	$(call flow_run,$(LANE_ORFS),vt_mix,$(LANE_ECO_RESULTS)/6_final.odb,,final)
	$(call flow_run,$(LANE_ORFS),pin_check,$(LANE_ECO_RESULTS)/6_final.odb,,final)

cluster-final-checks: cluster-eco
	$(call flow_run,$(CLUSTER_ORFS),check_floorplan,$(CLUSTER_ECO_RESULTS)/6_final.odb,,final)
	$(call flow_run,$(CLUSTER_ORFS),vt_mix,$(CLUSTER_ECO_RESULTS)/6_final.odb,,final)
	$(call flow_run,$(CLUSTER_ORFS),pin_check,$(CLUSTER_ECO_RESULTS)/6_final.odb,,final)
	mkdir -p $(CLUSTER_FINAL_VIEWS)
	$(call cluster_abstract,$(CLUSTER_ECO_RESULTS)/6_final.odb,$(CLUSTER_FINAL_VIEWS),final)
	$(call cluster_m7_check,$(CLUSTER_ECO_RESULTS)/6_final.gds,$(CLUSTER_FINAL_VIEWS))

-include flow/flow.mk
-include model/murphi/model.mk
-include tests/scan/scan.mk
-include flow/flat_timing.mk

clean:
	rm -rf build/*
