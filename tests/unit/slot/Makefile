# vlc_slot unit test and its quick synthesis and timing check

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/slot_unit
RTL := $(ROOT)/rtl/common/vlc_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lane/vlc_fma*.sv $(ROOT)/rtl/lane/vlc_alu*.sv)) $(ROOT)/rtl/lane/vlc_slot.sv
FMA ?= 200000
INT ?= 20000
SEED ?= 1
ABC_MODE ?= speed
VECTORS := $(BUILD)/vectors_$(SEED).hex

.PHONY: test vectors sim libs synth sta clean

test: sim

vectors: $(VECTORS)

$(VECTORS): gen_vectors.py
	python3 gen_vectors.py --out $@ --fma $(FMA) --int $(INT) --seed $(SEED)

$(BUILD)/obj/Vslot_tb: $(RTL) slot_tb.sv
	verilator --binary -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module slot_tb \
	  --Mdir $(BUILD)/obj $(RTL) slot_tb.sv

sim: $(BUILD)/obj/Vslot_tb $(VECTORS)
	$(BUILD)/obj/Vslot_tb +vectors=$(VECTORS)

# SS corner, LVT and SLVT
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_NAMES := $(foreach vt,LVT SLVT,AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 SEQ_$(vt)_SS_nldm_220123)
LIBS := $(patsubst %,$(BUILD)/lib/asap7sc7p5t_%.lib,$(LIB_NAMES))

libs: $(LIBS)

$(BUILD)/lib/%.lib:
	test -n "$(FLOW_HOME)"
	mkdir -p $(BUILD)/lib
	if [ -f $(LIB_DIR)/$*.lib.gz ]; then gunzip -c $(LIB_DIR)/$*.lib.gz > $@; else cp $(LIB_DIR)/$*.lib $@; fi

synth: $(BUILD)/vlc_slot.v

$(BUILD)/vlc_slot.v: $(RTL) synth.tcl $(LIBS)
	BUILD=$(BUILD) RTL="$(RTL)" ABC_MODE=$(ABC_MODE) yosys -c synth.tcl -l $(BUILD)/synth.log

sta: $(BUILD)/vlc_slot.v sta.tcl
	BUILD=$(BUILD) openroad -exit -no_init sta.tcl > $(BUILD)/sta.log
	grep -A5 '^stage' $(BUILD)/sta.log

clean:
	rm -rf $(BUILD)
