# Before global routing: corner wire estimates and the spacing rules of clock and data nets

source $::env(PROJECT_DIR)/flow/scripts/corner_rc.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_spacing.tcl
source $::env(PROJECT_DIR)/flow/scripts/signal_spacing.tcl
