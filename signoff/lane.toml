include = "signoff/lane.limits.toml"
design = "designs/lane.json"
patience = 2

[files]
synth = "build/flow/lane/results/asap7/vlc_lane/base/1_synth.v"
odb = "build/flow/lane/results/asap7/vlc_lane/base/6_final.odb"
gds = "build/flow/lane/results/asap7/vlc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lane.sdc"]
vars = { SIGNOFF_MODE_NAME = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"
