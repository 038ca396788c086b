# The chip's bumps as feed points for the drop analysis come from flow/scripts/bump_sources.tcl.
include = ["signoff/cluster.limits.toml", "signoff/cluster_bumps.toml"]
design = "designs/cluster.json"
patience = 4

[files]
synth = "build/flow/cluster/results/asap7/cluster/base/1_2_yosys.v"
odb = "build/flow/cluster/results/asap7/cluster/base/6_final.odb"
gds = "build/flow/cluster/results/asap7/cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "vlc_lane"
lef = "build/flow/lane/views/vlc_lane.lef"
gds = "build/flow/lane/results/asap7/lane/base/6_final.gds"
lib = { slow = "build/flow/lane/views/vlc_lane_slow.lib", fast = "build/flow/lane/views/vlc_lane_fast.lib", typical = "build/flow/lane/views/vlc_lane_typical.lib" }
report = "build/signoff/lane/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
