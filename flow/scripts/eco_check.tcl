# Worst setup and hold of a routed layout in one mode at one corner
# One corner is loaded per session, as at sign-off, and the parasitics are read ahead of the SDC
# because the port delays count from the clock arrivals that they give.
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
# Views for one kind of arrival, such as a lane's crosstalk views
foreach lib [expr {[info exists ::env(ECO_LIBS_LATE)] ? $::env(ECO_LIBS_LATE) : ""}] {
    read_liberty -max $lib
}
foreach lib [expr {[info exists ::env(ECO_LIBS_EARLY)] ? $::env(ECO_LIBS_EARLY) : ""}] {
    read_liberty -min $lib
}
read_db $::env(ECO_DB)
if {[info exists ::env(ECO_SPEF_EARLY)]} {
    read_spef -max $::env(ECO_SPEF)
    read_spef -min $::env(ECO_SPEF_EARLY)
} else {
    read_spef $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_check_types -max_slew -violators
set slews [sta::max_slew_violation_count]
set result [open $::env(ECO_RESULT) w]
puts $result [format "%s %s %.4f %.4f %d" $::env(ECO_MODE) $::env(ECO_CORNER) [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slews]
close $result
puts [format "eco check: %s %s setup %.4f ns hold %.4f ns, %d pins over the transition limit" $::env(ECO_MODE) $::env(ECO_CORNER) [expr {$setup * 1e9}] [expr {$hold * 1e9}] $slews]
