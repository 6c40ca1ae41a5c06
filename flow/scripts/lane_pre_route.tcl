# Before global routing: corner wire estimates and the clock's spacing rule

source $::env(PROJECT_DIR)/flow/scripts/corner_rc.tcl
source $::env(PROJECT_DIR)/flow/scripts/clock_spacing.tcl
