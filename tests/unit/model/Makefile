# Reference model self-test, run from anywhere: make -C tests/unit/model

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/model_unit
VECTORS := $(ROOT)/tests/cases/fma_vectors.hex

.PHONY: all run vectors clean

all: vectors run

# The committed vectors must match what the script writes today
vectors:
	mkdir -p $(BUILD)
	python3 $(ROOT)/model/gen_fp_vectors.py --output $(BUILD)/fma_vectors.hex
	cmp $(BUILD)/fma_vectors.hex $(VECTORS)

$(BUILD)/obj_dir/model_tb: $(ROOT)/model/vlc_model_pkg.sv model_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module model_tb \
	  --Mdir $(BUILD)/obj_dir -o model_tb $^

run: $(BUILD)/obj_dir/model_tb
	$(BUILD)/obj_dir/model_tb +vectors=$(VECTORS) | tee $(BUILD)/model_tb.log
	grep -q "model self-test: PASS" $(BUILD)/model_tb.log

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/fma_vectors.hex $(BUILD)/model_tb.log
