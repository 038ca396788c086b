# After the tree: port budgets again from the mean clock arrival, then repair
#
# The port delays count from the registers' mean clock arrival, which only exists once
# the tree is built, so the stock repair inside the clock tree step is skipped.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
