# Flat timing of the cluster with its four lanes, every mode and corner (OpenSTA)
FLAT_TIMING_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-placed
flat-timing:
	bash $(FLAT_TIMING_SCRIPT)

# Netlists and estimated parasitics from the placed databases, before the final ones exist
flat-timing-placed:
	bash $(FLAT_TIMING_SCRIPT) placed
