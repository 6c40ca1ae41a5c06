# Clock insertion delay and skew over rgc_top and its four lanes, flat, at one corner
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CLOCK_LANE_NETLIST)
read_verilog $::env(CLOCK_TOP_NETLIST)
link_design rgc_top

read_spef $::env(CLOCK_TOP_SPEF)
set lanes [lsort [lmap cell [get_cells -filter "ref_name == rgc_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    error "clock check: [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
    read_spef -path $lane $::env(CLOCK_LANE_SPEF)
}

# Unannotated nets
# Only a driver whose net has no load may go without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set connected [[lindex [get_pins $name] 0] connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr unannotated
            break
        }
    }
    $connected finish
}
if {$unannotated} {
    error "clock check: $unannotated loaded nets without parasitics"
}

set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Rising-edge arrivals at a pin, {clock seconds}
# Each is taken midway between early and late, which with the constraints' even 5% derates is the
# arrival without derating.
proc arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [$path arrival]
            if {[dict exists $times $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $times $clock $side]]
            }
            dict set times $clock $side $time
        }
        $paths finish
    }
    set found {}
    dict for {clock sides} $times {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set found $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    return $found
}

# Register and SRAM clock pins
# The first slack query makes the timer find the arrivals that the path iterators read.
sta::worst_slack_cmd max
set source [dict create]
foreach clock {clk reg_clk} {
    set found [arrivals [sta::find_pin $clock]]
    if {![dict exists $found $clock]} {
        error "clock check: no arrival of $clock at its own port"
    }
    dict set source $clock [dict get $found $clock]
}

set registers [dict create clk {} reg_clk {}]
set memories {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set found [arrivals $pin]
    set name [get_full_name $pin]
    if {![dict size $found]} {
        lappend unclocked $name
        continue
    }
    dict for {clock time} $found {
        if {![dict exists $source $clock]} {
            continue
        }
        set insertion [expr {($time - [dict get $source $clock]) * 1e9}]
        if {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory]} {
            lappend memories [list $name $clock $insertion]
        } else {
            dict lappend registers $clock [list $name $insertion]
        }
    }
}

# Figures
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set faults 0
proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc summary {label items} {
    set sorted [lsort -real -index end $items]
    set times [lmap item $items {lindex $item end}]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-22s %5d pins  min %6.3f  max %6.3f  mean %6.3f  spread %6.3f ns" $label [llength $items] \
        [lindex $low end] [lindex $high end] $mean [expr {[lindex $high end] - [lindex $low end]}]]
    puts [format "%-22s   earliest %s" "" [lindex $low 0]]
    puts [format "%-22s   latest   %s" "" [lindex $high 0]]
    return [list [lindex $low end] [lindex $high end]]
}

if {[llength $unclocked]} {
    fault "[llength $unclocked] register clock pins see no clock, such as [join [lrange $unclocked 0 4] {, }]"
}

foreach clock {clk reg_clk} {
    set items [dict get $registers $clock]
    if {![llength $items]} {
        fault "no register on $clock"
        continue
    }
    puts "$clock registers, insertion from the $clock port"
    set parts [dict create]
    foreach item $items {
        set part [lindex [split [lindex $item 0] /] 0]
        dict lappend parts [expr {$part in $lanes ? $part : "top"}] $item
    }
    foreach part [lsort [dict keys $parts]] {
        summary "  $part" [dict get $parts $part]
    }
    lassign [summary "  all" $items] low high
    set skew [expr {$high - $low}]
    if {$clock eq "clk" && $high > $insertion_limit} {
        fault [format "clk insertion %.3f ns over %.3f ns" $high $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fault [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
    puts [format "%s skew %.3f ns (limit %.3f)%s" $clock $skew $skew_limit \
        [expr {$clock eq "clk" ? [format ", insertion %.3f ns (limit %.3f)" $high $insertion_limit] : ""}]]
    set listing [open $out_dir/$clock.txt w]
    foreach item [lsort -real -index end $items] {
        puts $listing [format "%7.3f %s" [lindex $item end] [lindex $item 0]]
    }
    close $listing
}

# SRAM clock pins, listed apart from the registers
if {![llength $memories]} {
    fault "no SRAM clock pin reached by a clock"
} else {
    puts "SRAM clock pins"
    foreach entry [lsort -real -index end $memories] {
        lassign $entry name clock insertion
        puts [format "  %7.3f ns  %-8s %s" $insertion $clock $name]
    }
    summary "  all" [lmap entry $memories {list [lindex $entry 0] [lindex $entry end]}]
}

if {$faults} {
    puts "clock check: $faults faults"
    exit 1
}
puts "clock check: PASS"
