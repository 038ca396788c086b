# The final revision of the lane (masked sum reductions): the RTL and bench are the base's
# with eco/final/rtl.patch and eco/final/bench.patch applied under build/final, laid out in
# the base's outline, pins, macro places and grid (flow/final.mk).
include = "signoff/lane.limits.toml"
design = "designs/lane-final.json"
patience = 2

[files]
synth = "build/flow/lane-final/results/asap7/lane/base/1_2_yosys.v"
odb = "build/flow/lane-final/results/asap7/lane/eco/6_final.odb"
gds = "build/flow/lane-final/results/asap7/lane/eco/6_final.gds"

# The revision keeps the base's pins, their order and its outline: compared with the base's
# routed database.
[frozen]
start = "build/flow/lane/results/asap7/lane/eco/6_final.odb"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]

# Lane budgets: every pin is registered at the top within about 200 um of wire
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# The top's store queue macro, for the cluster bench that tests the lane in place
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Drop at the requirements' register-file power: 4 mW a 128 x 64 register file, added to its
# own workload power, so the drop stays an upper bound with the clocks gated
[power]
macro_mw.fakeregfile_128x64 = 4.0

# Workload's own power: power_mw less the 16 mW added for the four register files
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 16.0"
max = 28.78

# The lane's own benches, on the lane alone: the unit bench (ports only, as the mutants run
# replaces the lane by its netlist) and the density-time bench. The cluster bench above cannot
# see a lost issue cycle or a chain through one register's pending bit.
[[extra_bench]]
top = "tb_vlc_lane"
files = ["build/final/tests/unit/lane/tb_vlc_lane.sv"]
defines = ["PORTS_ONLY"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "tb_density"
files = ["build/final/tests/density/tb_density.sv"]
plusargs = ["+seed=1"]
