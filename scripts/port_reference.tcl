# Port budgets against the reference register at its nominal clock arrival
# Sourced by a timing session before its SDC. With PORT_REFERENCE_OUT the session records the clock
# arrival of every register that a port delay counts from, early and late; with PORT_REFERENCE it
# reads those arrivals back and sets each port delay as a number from the clock edge in place of the
# reference pin, so that the reference register keeps its nominal arrival under any parasitics.
set port_reference_label [expr {[info exists ::env(FLAT_LABEL)] ? $::env(FLAT_LABEL) : "port reference"}]
set port_references {}

if {[info exists ::env(PORT_REFERENCE)]} {
    set port_arrivals {}
    set channel [open $::env(PORT_REFERENCE)]
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
            error "$port_reference_label: unparsed line in $::env(PORT_REFERENCE): $line"
        }
        lassign $line reference_clock reference_pin reference_early reference_late
        dict set port_arrivals $reference_clock [dict create min $reference_early max $reference_late pin $reference_pin]
    }
    close $channel
}

# A port delay with a reference pin: the delay and the sides that it sets
proc port_reference_sides {side} {
    if {$side in {min max}} {
        return [list $side]
    }
    return {min max}
}

# An input delay counts from the reference's arrival, early for hold and late for setup, as the
# timer takes a reference pin. An output delay takes the arrival off its budget on the same sides.
proc port_reference_delay {command original pin edge clock clock_edge reference source network side add delay} {
    global port_references port_arrivals port_reference_label
    if {$reference eq "NULL"} {
        return [$original $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
    }
    set name [sta::get_name $clock]
    dict set port_references $name [sta::get_full_name $reference]
    if {![info exists port_arrivals]} {
        return [$original $pin $edge $clock $clock_edge $reference $source $network $side $add $delay]
    }
    if {![dict exists $port_arrivals $name]} {
        error "$port_reference_label: no reference arrival of $name in $::env(PORT_REFERENCE)"
    }
    foreach part [port_reference_sides $side] {
        if {$command eq "input"} {
            set time [expr {$delay + [dict get $port_arrivals $name $part]}]
        } else {
            set time [expr {$delay - [dict get $port_arrivals $name $part]}]
        }
        $original $pin $edge $clock $clock_edge NULL $source $network $part $add $time
    }
}

if {[info commands ::port_reference::set_input_delay] eq ""} {
    namespace eval ::port_reference {}
    rename ::sta::set_input_delay_cmd ::port_reference::set_input_delay
    rename ::sta::set_output_delay_cmd ::port_reference::set_output_delay
    proc ::sta::set_input_delay_cmd {args} {
        port_reference_delay input ::port_reference::set_input_delay {*}$args
    }
    proc ::sta::set_output_delay_cmd {args} {
        port_reference_delay output ::port_reference::set_output_delay {*}$args
    }
}

# Clock arrival of each reference pin, in seconds, after the SDC
proc write_port_references {path} {
    global port_references port_reference_label
    if {![dict size $port_references]} {
        error "$port_reference_label: no port delay counts from a reference pin"
    }
    sta::worst_slack_cmd max
    set channel [open $path w]
    puts $channel "# clock, reference pin, earliest and latest clock arrival in seconds"
    dict for {clock name} $port_references {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set early {}
        set late {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^(?:\d+ )?\S+ \S(?:min|max) (\S+) \^ \(clock} [$path tag] -> launching]} continue
                if {$launching ne $clock} continue
                if {$side eq "min"} {
                    lappend early [$path arrival]
                } else {
                    lappend late [$path arrival]
                }
            }
            $paths finish
        }
        if {![llength $early] || ![llength $late]} {
            error "$port_reference_label: no clock arrival of $clock at $name"
        }
        puts $channel [list $clock $name [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
        puts [format "%s: %s counts its ports from %s, early %.3f ns, late %.3f ns" $port_reference_label $clock $name \
            [sta::time_sta_ui [tcl::mathfunc::min {*}$early]] [sta::time_sta_ui [tcl::mathfunc::max {*}$late]]]
    }
    close $channel
}
