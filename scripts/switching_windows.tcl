# Switching windows of every net, sourced by a timing session after its slack
# Writes WINDOWS_FILE with one row per net and launching clock: the earliest arrival and the latest
# over the net's pins, and the largest slew there, in ns from the clock's rising edge at time zero.
# The session's early arrivals read the coupling at its smallest factor and the late ones at its
# largest, so the window bounds every arrival that a factor in between can give.
set windows_file $::env(WINDOWS_FILE)
set windows_label [expr {[info exists ::env(FLAT_LABEL)] ? $::env(FLAT_LABEL) : "windows"}]

# Reset reach
# Every net that an asynchronous reset port reaches through cells and clear-to-output arcs. A reset
# asserts at any time, so such a net can switch at any time as well.
proc reset_reach {ports} {
    set queue [lmap port $ports { lindex [[sta::get_port_pin $port] vertices] 0 }]
    set seen {}
    while {[llength $queue]} {
        set vertex [lindex $queue end]
        set queue [lreplace $queue end end]
        set pin [$vertex pin]
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        if {[sta::pin_sim_logic_value $pin] ne "X"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational "Reg Set/Clr"}} continue
            if {[$edge is_disabled_constant]} continue
            lappend queue [$edge to]
        }
        $edges finish
    }
    set reached {}
    foreach pin [dict keys $seen] {
        dict set reached [net_name $pin] 1
    }
    return $reached
}

# The net of a pin under its hierarchical name, lane nets as u_lane1/<net>
proc net_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        return ""
    }
    return [get_full_name $net]
}

# Arrivals
# A pin launched by one clock takes the pin's worst arrivals. A pin with more than one walks its
# paths, one for each clock edge and exception state, whose tag names the scene, edge, side and
# launching clock: "coupled ^min clk ^ (clock prop) ...".
proc add_arrival {net launching side time} {
    global window_early window_late
    if {$side eq "min"} {
        if {![info exists window_early($net,$launching)] || $time < $window_early($net,$launching)} {
            set window_early($net,$launching) $time
        }
    } elseif {![info exists window_late($net,$launching)] || $time > $window_late($net,$launching)} {
        set window_late($net,$launching) $time
    }
}

set start [clock seconds]
array set window_early {}
array set window_late {}
array set window_slews {}
array set window_constant {}
set pins 0
set walked 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set vertex [$vertices next]
    if {[$vertex is_bidirect_driver]} continue
    set pin [$vertex pin]
    set net [net_name $pin]
    if {$net eq ""} continue
    incr pins
    if {![info exists window_slews($net)]} {
        set window_slews($net) 0.0
    }
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
        set window_constant($net) 1
        continue
    }
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $window_slews($net)} {
            set window_slews($net) $slew
        }
    }
    set launching [lsort -unique [lmap clock [concat [get_property $pin clock_domains] [get_property $pin clocks]] {get_name $clock}]]
    if {[llength $launching] == 1} {
        foreach side {min max} {
            foreach edge {rise fall} {
                set time [get_property $pin arrival_${side}_$edge]
                if {[string is double -strict $time] && abs($time) < 1e6} {
                    add_arrival $net $launching $side $time
                }
            }
        }
    } elseif {[llength $launching] > 1} {
        incr walked
        foreach side {min max} {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^(?:\d+ )?\S+ \S(?:min|max) (\S+) [v^]} [$path tag] -> clock]} continue
                    set time [sta::time_sta_ui [$path arrival]]
                    if {$clock ne "NULL" && abs($time) < 1e6} {
                        add_arrival $net $clock $side $time
                    }
                }
                $paths finish
            }
        }
    }
}
$vertices finish
puts "$windows_label: arrivals of $pins pins on [array size window_slews] nets ($walked pins with several clocks) in [expr {[clock seconds] - $start}] s"

# Reset ports
set reset_ports {}
foreach name $::env(WINDOWS_RESET_PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        error "$windows_label: no reset port $name"
    }
    lappend reset_ports $port
}
set any [reset_reach $reset_ports]
puts "$windows_label: reset ports $::env(WINDOWS_RESET_PORTS) reach [dict size $any] nets"

# Unused ports
# A port net of a hierarchical instance that reaches no leaf pin inside takes the window of the net
# outside, which it continues.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set aliases 0
foreach instance [get_cells -quiet -filter "is_hierarchical == 1" *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
        set inner [get_full_name $pin]
        set outer [net_name $pin]
        if {[info exists window_slews($inner)] || $outer eq "" || ![info exists window_slews($outer)]} continue
        set window_slews($inner) $window_slews($outer)
        foreach clock $clock_names {
            foreach kind {window_early window_late} {
                if {[info exists ${kind}($outer,$clock)]} {
                    set ${kind}($inner,$clock) [set ${kind}($outer,$clock)]
                }
            }
        }
        if {[info exists window_constant($outer)]} {
            set window_constant($inner) 1
        }
        if {[dict exists $any $outer]} {
            dict set any $inner 1
        }
        incr aliases
    }
}
if {$aliases} {
    puts "$windows_label: $aliases port nets without a leaf pin take the window of the net outside"
}

# Rows
set periods {}
foreach clock [all_clocks] {
    dict set periods [get_name $clock] [get_property $clock period]
}
set rows 0
set counts {clocked 0 untimed 0 constant 0 any 0}
set file [open $windows_file w]
puts $file "net,clock,period_ns,early_ns,late_ns,slew_ns"
foreach net [lsort [array names window_slews]] {
    set timed 0
    dict for {clock period} $periods {
        set key $net,$clock
        if {![info exists window_early($key)] && ![info exists window_late($key)]} continue
        set first [expr {[info exists window_early($key)] ? $window_early($key) : $window_late($key)}]
        set last [expr {[info exists window_late($key)] ? $window_late($key) : $window_early($key)}]
        puts $file [format "%s,%s,%.4f,%.4f,%.4f,%.4f" $net $clock $period $first $last $window_slews($net)]
        incr rows
        set timed 1
    }
    if {$timed} {
        dict incr counts clocked
    } elseif {[info exists window_constant($net)]} {
        puts $file "$net,constant,,,,"
        dict incr counts constant
        incr rows
    } else {
        puts $file "$net,untimed,,,,"
        dict incr counts untimed
        incr rows
    }
    if {[dict exists $any $net] && ![info exists window_constant($net)]} {
        puts $file "$net,any,,,,"
        dict incr counts any
        incr rows
    }
}
close $file
puts "$windows_label: $rows windows of [array size window_slews] nets ([join [lmap {kind count} $counts {list $count $kind}] {, }]) written to $windows_file in [expr {[clock seconds] - $start}] s"
