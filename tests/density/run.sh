#!/bin/sh
# Lane density-time bench, built from $RTL_DIR into $DENSITY_OUT
set -u
cd "$(dirname "$0")/../.."
out=${DENSITY_OUT:-build/density}
rtl_dir=${RTL_DIR:-rtl}

fail() {
  echo "DENSITY FAIL $*"
  exit 1
}

for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -d $rtl_dir/lane ] || fail "no lane RTL in $rtl_dir"

sources="$rtl_dir/common/vlc_pkg.sv $rtl_dir/common/vlc_clock_gate.sv $rtl_dir/common/vlc_rf128x64.sv
  $rtl_dir/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_L.v tests/cells/ICGx4_ASAP7_75t_L.v
  $(ls $rtl_dir/lane/*.sv) tests/density/tb_density.sv"
for file in $sources; do
  [ -f $file ] || fail "missing $file"
done

# Build
mkdir -p $out
rm -f $out/obj/Vtb_density $out/run.log
timeout 1800 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_density --Mdir $out/obj -o Vtb_density $sources > $out/compile.log 2>&1 ||
  { tail -20 $out/compile.log; fail "bench did not build, see $out/compile.log"; }

# Run
timeout 600 $out/obj/Vtb_density +verilator+seed+1 ${DENSITY_RUN_ARGS:-} > $out/run.log 2>&1
status=$?
cat $out/run.log

[ $status -eq 124 ] && fail "bench timed out after 600 s"
grep -q "Assertion failed" $out/run.log && fail "assertion failed, see $out/run.log"
[ $status -eq 0 ] || fail "bench exited with status $status"
grep -q "^DENSITY FAIL" $out/run.log && exit 1
grep -q "^DENSITY PASS" $out/run.log || fail "bench printed no DENSITY PASS line"
exit 0
