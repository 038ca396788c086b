# Trenton-VLC build and test entry points
SHELL := /bin/bash
export TMPDIR := /tmp

RTL_COMMON := rtl/common/vlc_pkg.sv $(filter-out rtl/common/vlc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL := $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
MACRO_MODELS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
SIGNOFF_JOBS ?= 8

.PHONY: all ci lint function mutants early floorplan-check model signoff clean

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

-include flow/flow.mk
-include model/murphi/model.mk

clean:
	rm -rf build/*
