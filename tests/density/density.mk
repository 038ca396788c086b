# Lane density time: op and done spacing against the group cycle rule
.PHONY: density density-final density-fault

density:
	sh tests/density/run.sh

density-final: final-tree
	RTL_DIR=build/final/rtl DENSITY_OUT=build/density/final sh tests/density/run.sh

# The bench must fail on a copy of the RTL whose op_ready look-ahead has lost group 7 waiting a
# cycle, which costs an op one cycle when group 6 is dense and group 7 is not
density-fault:
	rm -rf build/density/fault
	mkdir -p build/density/fault
	cp -r rtl build/density/fault/
	patch -s -d build/density/fault -p1 < tests/faults/lost_wait_lookahead.patch
	if RTL_DIR=build/density/fault/rtl DENSITY_OUT=build/density/fault \
	  sh tests/density/run.sh > build/density/fault.log 2>&1; then \
	  echo "density passed an RTL whose op_ready look-ahead loses a waiting group 7"; exit 1; fi
	grep "^DENSITY FAIL" build/density/fault.log
	grep -q "^DENSITY FAIL ADD 0x1F111111: transfer gaps" build/density/fault.log
