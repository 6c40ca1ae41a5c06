# Timing of one level or of rgc_top with its four lanes, one mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set label [expr {[info exists ::env(FLAT_LABEL)] ? $::env(FLAT_LABEL) : "flat timing"}]
set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "rgc_top"}]
file mkdir $out_dir

# Netlists
# One corner is loaded per session, since with several the clock latencies of the corners mix.
# The top alone links its lanes to their timing views, which come with the Liberty files.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $design

# Parasitics
# Every lane takes the same extracted parasitics under its own instance path. For the crosstalk
# check, late arrivals take copies whose coupling capacitance is scaled up (neighbours switching
# against the net) and early arrivals copies scaled down (neighbours switching with it), each read
# into a parasitic set of its own and joined in one scene.
set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == rgc_lane" *] {get_full_name $cell}]]
if {$design eq "rgc_top" && [info exists ::env(FLAT_LANE_SPEF)] && [llength $lanes] != 4} {
    error "$label: [llength $lanes] lane instances, not 4"
}
proc read_parasitics {suffix args} {
    global design lanes
    set top_spef FLAT_TOP_SPEF$suffix
    set lane_spef FLAT_LANE_SPEF$suffix
    if {$design eq "rgc_top"} {
        read_spef {*}$args $::env($top_spef)
    }
    if {[info exists ::env($lane_spef)]} {
        if {$design eq "rgc_lane"} {
            read_spef {*}$args $::env($lane_spef)
        } else {
            foreach lane $lanes {
                read_spef {*}$args -path $lane $::env($lane_spef)
            }
        }
    }
}

set coupled [info exists ::env(FLAT_COUPLING)]
if {$coupled} {
    read_parasitics _LATE -name late -max
    read_parasitics _EARLY -name early -min
    # The top alone may take a lane view for each side: the early one for early arrivals.
    if {[info exists ::env(FLAT_LIBS_EARLY)]} {
        foreach lib $::env(FLAT_LIBS_EARLY) {
            if {$lib ni $::env(FLAT_LIBS)} {
                read_liberty -min $lib
            }
        }
        define_scene coupled -liberty_min $::env(FLAT_LIBS_EARLY) -liberty_max $::env(FLAT_LIBS) -spef_min early -spef_max late
    } else {
        define_scene coupled -liberty $::env(FLAT_LIBS) -spef_min early -spef_max late
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_crpr_enabled 1
    report_parasitic_annotation -name late > $out_dir/annotation_late.rpt
    report_parasitic_annotation -name early > $out_dir/annotation_early.rpt
} else {
    read_parasitics ""
}

# Unannotated nets
# A driver on a net with no load has no wire to extract, such as an unused Q_N. Any other driver
# without parasitics means that a SPEF did not match its netlist.
if {$coupled} {
    with_output_to_variable annotation {report_parasitic_annotation -name late -report_unannotated}
    with_output_to_variable early_annotation {report_parasitic_annotation -name early -report_unannotated}
    append annotation "\n" $early_annotation
} else {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "$label: no pin $name from the annotation report"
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
    error "$label: [llength $unannotated] loaded nets without parasitics, such as [join [lrange $unannotated 0 4] {, }]"
}

# Constraints
# Under the crosstalk check the port delays may count from the reference register's nominal
# arrival, recorded by a session at factor 1 (scripts/port_reference.tcl).
if {[info exists ::env(PORT_REFERENCE)] || [info exists ::env(PORT_REFERENCE_OUT)]} {
    source [file join [file dirname [info script]] port_reference.tcl]
}
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_REFERENCE_OUT)]} {
    write_port_references $::env(PORT_REFERENCE_OUT)
    exit 0
}

# Slack
set figures {}
foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e20} {
        error "$label: no $check paths in mode $mode at $corner"
    }
    set tns [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    dict set figures $check [list $wns $tns $failing [get_full_name [$worst pin]]]
    report_checks -path_delay $side -group_path_count 20 -format end -digits 3 > $out_dir/${check}_endpoints.rpt
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/${check}_path.rpt
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3 > $out_dir/${check}_worst.rpt
}

# Result
set faults 0
set result [open $out_dir/result.txt w]
dict for {check values} $figures {
    lassign $values wns tns failing endpoint
    set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$wns < 0} {
        incr faults
    }
    set line [format "%s %-5s %-4s %-5s WNS %7.3f ns  TNS %9.3f ns  %5d failing  worst at %s  %s" \
        $label $mode $corner $check $wns $tns $failing $endpoint $verdict]
    puts $line
    puts $result $line
}
close $result

# Switching windows, before the sensitivity's scene joins
if {$coupled && [info exists ::env(WINDOWS_FILE)]} {
    source [file join [file dirname [info script]] switching_windows.tcl]
}

# Sensitivity
# Late arrivals read again with the coupling scaled further. The figure is recorded and not judged.
if {$coupled && [info exists ::env(FLAT_SENSITIVITY)]} {
    read_parasitics _SENSITIVITY -name sensitivity -max
    define_scene sensitivity -liberty $::env(FLAT_LIBS) -spef_min early -spef_max sensitivity
    set worst [lindex [find_timing_paths -scenes sensitivity -path_delay max -sort_by_slack -group_path_count 1] 0]
    set wns [sta::time_sta_ui [$worst slack]]
    set line [format "%s %-5s %-4s setup WNS %7.3f ns at coupling factor %s  worst at %s  (sensitivity)" \
        $label $mode $corner $wns $::env(FLAT_SENSITIVITY) [get_full_name [$worst pin]]]
    puts $line
    set sensitivity [open $out_dir/sensitivity.txt w]
    puts $sensitivity $line
    close $sensitivity
}
if {$faults} {
    exit 1
}
