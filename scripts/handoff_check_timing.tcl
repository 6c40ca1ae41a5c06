# Hand-off check, timing of one level at one corner and mode, from the hand-off folder and the kit alone
#
# Every finding is a line that starts with PASS or FAIL; the session ends with a DONE line, so a
# crash or an early stop reads as a failure.

set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit_libs $::env(CHECK_KIT_LIBS)
set report $::env(CHECK_REPORT)
set tag "$level $mode $corner"
set failures 0

proc fail {text} {
    puts "FAIL $::tag: $text"
    incr ::failures
}

proc pass {text} {
    puts "PASS $::tag: $text"
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing [file tail $path]"
        puts "DONE $::tag: $::failures failed"
        exit 1
    }
    return $path
}

# Captures what a command prints, warnings included, and fails on any warning or error.
proc quiet {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$what: $message"
        return 0
    }
    set bad [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
    foreach line [lrange $bad 0 9] {
        fail "$what: [string trim $line]"
    }
    return [expr {[llength $bad] == 0}]
}

# Libraries and netlist
# The top's netlist holds the lanes, which take the lane's own timing view from its hand-off folder.
set libs $kit_libs
if {$level eq "rgc_top"} {
    lappend libs [need $::env(CHECK_LANE_FOLDER)/rgc_lane_$corner.lib]
}
foreach lib $libs {
    read_liberty [need $lib]
}
set netlist [need $folder/$level.v]
if {![quiet "netlist" read_verilog $netlist] || ![quiet "link" link_design $level]} {
    puts "DONE $tag: $failures failed"
    exit 1
}

set missing {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance liberty_cell] eq "NULL"} { lappend missing "[get_full_name $instance] ([get_property $instance ref_name])" }
}
if {[llength $missing]} {
    fail "[llength $missing] instances without a Liberty cell, [join [lrange $missing 0 4] {, }]"
} else {
    pass "linked [llength [get_cells -hierarchical *]] instances to Liberty cells"
}

# Parasitics
# Drivers without a net, such as unused inverted flop outputs, need no parasitics.
if {[quiet "parasitics" read_spef [need $folder/${level}_$corner.spef]]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated {}
    foreach line [lrange [split $text "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [$pin net] eq "NULL"} continue
        lappend unannotated $name
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] connected drivers without parasitics, [join [lrange $unannotated 0 4] {, }]"
    } else {
        pass "parasitics on every connected driver"
    }
}

# Constraints
set sdc [need $folder/${level}_${mode}_$corner.sdc]
if {![quiet "constraints" read_sdc $sdc]} {
    puts "DONE $tag: $failures failed"
    exit 1
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    foreach line [lrange [split $text "\n"] 0 9] { fail "check_setup: [string trim $line]" }
} else {
    pass "check_setup is clean"
}

# Port budgets
# A port is timed where a constrained path starts or ends at it, unconstrained where only an
# unconstrained path does, and idle where no path reaches it in this mode (a constant under case
# analysis, or a scan input while scan is off). Each budget must have timed ports in the modes given.
proc slacks {args} {
    lmap path [find_timing_paths {*}$args] { get_property $path slack }
}

set budgets [dict create {*}$::env(CHECK_BUDGETS)]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set report_channel [open $report w]
puts $report_channel "# $tag: worst path of every port budget"
dict for {budget modes} $budgets {
    set ports [get_ports -quiet $budget]
    set ports [lmap port $ports { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
    if {![llength $ports]} {
        fail "no port matches $budget"
        continue
    }
    set timed 0
    set idle {}
    set unconstrained {}
    set setup {}
    set hold {}
    foreach port $ports {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set late [slacks $side $port -path_delay max]
        set early [slacks $side $port -path_delay min]
        if {[llength $late] || [llength $early]} {
            incr timed
            lappend setup {*}$late
            lappend hold {*}$early
        } elseif {[llength [slacks $side $port -path_delay max -unconstrained]]} {
            lappend unconstrained [get_full_name $port]
        } else {
            lappend idle [get_full_name $port]
        }
    }
    set worst_setup none
    set worst_hold none
    if {[llength $setup]} { set worst_setup [format %+.3f [tcl::mathfunc::min {*}$setup]] }
    if {[llength $hold]} { set worst_hold [format %+.3f [tcl::mathfunc::min {*}$hold]] }
    set summary "[format {%-10s %4d ports, %4d timed, %4d idle} $budget [llength $ports] $timed [llength $idle]], setup $worst_setup, hold $worst_hold"
    if {[llength $unconstrained]} {
        fail "$budget has [llength $unconstrained] unconstrained ports, [join [lrange $unconstrained 0 4] {, }]"
    }
    if {$mode in $modes && !$timed} {
        fail "$budget has no timed port in this mode"
    }
    if {$worst_setup ne "none" && $worst_setup < 0} {
        fail "$summary: negative setup slack"
    } elseif {$worst_hold ne "none" && $worst_hold < 0} {
        fail "$summary: negative hold slack"
    } elseif {![llength $unconstrained] && ($timed || $mode ni $modes)} {
        pass $summary
    }
    if {$timed} {
        set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
        sta::redirect_string_begin
        report_checks $side [get_ports $budget] -path_delay min_max -format full_clock_expanded -digits 3
        puts $report_channel [sta::redirect_string_end]
    }
}
close $report_channel

# Own timing view
# The level's Liberty at this corner must describe a cell of the level's name with exactly its ports.
set view [need $folder/${level}_$corner.lib]
if {[quiet "timing view" read_liberty $view]} {
    set cell [lindex [get_lib_cells -quiet */$level] end]
    if {$cell eq ""} {
        fail "[file tail $view] has no cell $level"
    } else {
        set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
        set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
        set buses [lsort -unique [lmap port $ports { regsub {\[[0-9]+\]$} $port "" }]]
        set extra [lmap pin $pins { expr {$pin in $ports || $pin in $buses ? [continue] : $pin} }]
        set absent [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
        if {[llength $extra] || [llength $absent]} {
            fail "[file tail $view] differs from the netlist ports: [llength $absent] missing ([join [lrange $absent 0 4] {, }]), [llength $extra] extra ([join [lrange $extra 0 4] {, }])"
        } else {
            pass "[file tail $view] has cell $level with the [llength $ports] netlist ports"
        }
    }
}

puts "DONE $tag: $failures failed"
exit [expr {$failures ? 1 : 0}]
