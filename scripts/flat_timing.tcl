# Flat timing of rgc_top and its four lanes, one mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Netlists
# One corner is loaded per session, since with several the clock latencies of the corners mix.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rgc_top

# Parasitics
# Every lane takes the same extracted parasitics under its own instance path.
read_spef $::env(FLAT_TOP_SPEF)
set lanes [lsort [lmap cell [get_cells -filter "ref_name == rgc_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    error "flat timing: [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# Unannotated nets
# A driver on a net with no load has no wire to extract, such as an unused Q_N. Any other driver
# without parasitics means that a SPEF did not match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat timing: no pin $name from the annotation report"
    }
    set loads 0
    set connected [[lindex $pin 0] connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "flat timing: [llength $unannotated] loaded nets without parasitics, such as [join [lrange $unannotated 0 4] {, }]"
}

# Constraints
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack
set figures {}
foreach {label side} {setup max hold min} {
    set wns [worst_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e20} {
        error "flat timing: no $label paths in mode $mode at $corner"
    }
    set tns [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    dict set figures $label [list $wns $tns $failing [get_full_name [$worst pin]]]
    report_checks -path_delay $side -group_path_count 20 -format end -digits 3 > $out_dir/${label}_endpoints.rpt
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/${label}_path.rpt
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/${label}_worst.rpt
}

# Result
set faults 0
set result [open $out_dir/result.txt w]
dict for {label values} $figures {
    lassign $values wns tns failing endpoint
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} {
        incr faults
    }
    set line [format "flat timing %-5s %-4s %-5s WNS %7.3f ns  TNS %9.3f ns  %5d failing  worst at %s  %s" \
        $mode $corner $label $wns $tns $failing $endpoint $verdict]
    puts $line
    puts $result $line
}
close $result
if {$faults} {
    exit 1
}
