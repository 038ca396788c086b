# Flat timing of the cluster with its four lanes, every mode and corner (OpenSTA)
FLAT_TIMING_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-placed
flat-timing:
	bash $(FLAT_TIMING_SCRIPT)

# Netlists and estimated parasitics from the placed databases, before the final ones exist
flat-timing-placed:
	bash $(FLAT_TIMING_SCRIPT) placed

# The final revision's layouts
.PHONY: flat-timing-final
flat-timing-final:
	FLAT_TIMING_DIR=$(CURDIR)/build/flat_timing_final \
	FLAT_CLUSTER_NETLIST=$(CURDIR)/build/flow/cluster-final/results/asap7/cluster/eco/6_final.v \
	FLAT_CLUSTER_SPEF=$(CURDIR)/build/flow/cluster-final/results/asap7/cluster/eco/6_final.spef \
	FLAT_LANE_NETLIST=$(CURDIR)/build/flow/lane-final/results/asap7/lane/eco/6_final.v \
	FLAT_LANE_SPEF=$(CURDIR)/build/flow/lane-final/results/asap7/lane/eco/6_final.spef \
	  bash $(FLAT_TIMING_SCRIPT)
