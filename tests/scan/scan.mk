# Scan chain trace and shift simulation of the lane and cluster netlists

# Databases (.odb) or netlists (.v)
SCAN_LANE_NETLIST ?= build/flow/lane/results/asap7/lane/eco/6_final.odb
SCAN_CLUSTER_NETLIST ?= build/flow/cluster/results/asap7/cluster/eco/6_final.odb
# Icarus starts the lane from X in every flop. It takes minutes to compile the cluster,
# so Verilator runs that level from a random initial state.
SCAN_LANE_SIM ?= icarus
SCAN_CLUSTER_SIM ?= verilator
SCAN_DIR ?= build/scan
SCAN_RUN = SCAN_DIR=$(SCAN_DIR) LANE_NETLIST=$(SCAN_LANE_NETLIST) CLUSTER_NETLIST=$(SCAN_CLUSTER_NETLIST) sh tests/scan/run.sh

.PHONY: scan-shift scan-lane scan-cluster

# Each level passes, then fails on copies of its netlist with a broken chain. The lane has
# no synchronizer, so only the cluster is given one at the end of a chain.
define scan_lane_steps
	SCAN_SIM=$(SCAN_LANE_SIM) $(SCAN_RUN) lane
	if SCAN_SIM=$(SCAN_LANE_SIM) $(SCAN_RUN) lane --fault cut > $(SCAN_DIR)/lane-fault.log 2>&1; then \
	  echo "scan-lane passed a netlist with an open scan input"; exit 1; fi
	grep -q "^SCAN TRACE FAIL" $(SCAN_DIR)/lane-fault.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/lane-fault.log
	echo "SCAN FAULT PASS lane: open scan input caught by trace and shift" | tee -a $(SCAN_DIR)/lane/summary.log
endef

define scan_cluster_steps
	SCAN_SIM=$(SCAN_CLUSTER_SIM) $(SCAN_RUN) cluster
	if SCAN_SIM=$(SCAN_CLUSTER_SIM) $(SCAN_RUN) cluster --fault swap > $(SCAN_DIR)/cluster-fault.log 2>&1; then \
	  echo "scan-cluster passed a netlist with swapped scan inputs"; exit 1; fi
	grep -q "^SCAN TRACE FAIL" $(SCAN_DIR)/cluster-fault.log
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/cluster-fault.log
	if $(SCAN_RUN) cluster --fault sync --trace-only > $(SCAN_DIR)/cluster-sync.log 2>&1; then \
	  echo "scan-cluster passed a chain that ends on a synchronizer"; exit 1; fi
	grep -q "ends on the first stage of synchronizer" $(SCAN_DIR)/cluster-sync.log
	echo "SCAN FAULT PASS cluster: swapped scan inputs caught by trace and shift, synchronizer at a chain end by trace" \
	  | tee -a $(SCAN_DIR)/cluster/summary.log
endef

scan-lane:
	$(scan_lane_steps)

scan-cluster:
	$(scan_cluster_steps)

# One level after the other, since each simulator build takes three threads
scan-shift:
	$(scan_lane_steps)
	$(scan_cluster_steps)

# The final revision's layouts, in a folder of their own
.PHONY: scan-shift-final
scan-shift-final:
	$(MAKE) scan-shift SCAN_DIR=build/scan-final \
	  SCAN_LANE_NETLIST=build/flow/lane-final/results/asap7/lane/eco/6_final.odb \
	  SCAN_CLUSTER_NETLIST=build/flow/cluster-final/results/asap7/cluster/eco/6_final.odb
