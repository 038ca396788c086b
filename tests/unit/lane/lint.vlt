`verilator_config
// Scan ports are stitched by the flow and unused in RTL
lint_off -rule UNUSEDSIGNAL -file "*vlc_lane.sv" -match "*scan_*"
// Package constants for other units
lint_off -rule UNUSEDPARAM -file "*vlc_pkg.sv"
