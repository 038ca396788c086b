# Verilog netlist of a placed or final database, for the scan checks
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
