# Constraints of one mode (SIGNOFF_MODE) as OpenSTA reads them on the routed layout
source $::env(SCRIPTS_DIR)/util.tcl

if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  error "handoff_sdc: SIGNOFF_MODE must be func or shift"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the registers' mean clock arrival, so the clocks are
# propagated and the reference registers are picked on the extracted layout, as sign-off
# does.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
