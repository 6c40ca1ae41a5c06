# Standalone hand-off SDC of one level, mode and corner
#
# The project's mode SDC is sourced on the final netlist and parasitics, and every constraint that
# it sets is recorded with the comments above it. The port delays, which the project sets against
# the mean clock arrival by a reference pin, are written as numbers at this corner. A second session
# reads the written file back, and its effective constraints must equal those of the first.

set design $::env(HANDOFF_DESIGN)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set libs $::env(HANDOFF_LIBS)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set verify [expr {[info exists ::env(HANDOFF_VERIFY)] && $::env(HANDOFF_VERIFY) ne ""}]

# Design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Read back
# The written file is read alone, and its effective constraints are written for the comparison.
if {$verify} {
    read_sdc $out
    write_sdc -no_timestamp -digits 3 $::env(HANDOFF_VERIFY)
    exit 0
}

# Recording
# Only constraints that an SDC file itself calls are kept, so that the helper's own calls are not.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path set_max_transition set_max_capacitance
    set_max_fanout group_path
}
set recorded {}

proc record {command op} {
    set caller [info frame -2]
    if {![dict exists $caller file] || [file extension [dict get $caller file]] ne ".sdc"} return
    lappend ::recorded [list [dict get $caller file] [dict get $caller line] [object_names $command]]
}

proc object_name {word} {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} { return "" }
    if {$type eq "Clock"} { return [list clocks [sta::get_name $word]] }
    return [list [string tolower $type]s [sta::get_full_name $word]]
}

# Each word that holds design objects becomes {objects TYPE NAMES}.
proc object_names {command} {
    set words {}
    foreach word $command {
        set type ""
        set names {}
        foreach item $word {
            lassign [object_name $item] item_type name
            if {$item_type eq "" || ($type ne "" && $item_type ne $type)} {
                set type ""
                break
            }
            set type $item_type
            lappend names $name
        }
        if {$type ne "" && [llength $word] > 0} {
            lappend words [list objects $type $names]
        } else {
            lappend words [list text $word]
        }
    }
    return $words
}

foreach command $sdc_commands {
    trace add execution $command enter record
}
set ::clock_tree_built 1
source $mode_sdc
foreach command $sdc_commands {
    trace remove execution $command enter record
}

# Mean clock arrivals
set arrival {}
foreach clock [all_clocks] {
    dict set arrival [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# Names
# A list of ports or pins is written with a bus or index pattern where the pattern matches
# exactly the same objects, and by name otherwise.
proc sorted_names {type names} {
    lsort -unique [lmap object [get_$type -quiet $names] { get_full_name $object }]
}

proc pattern_names {type names} {
    set names [lsort -unique -dictionary $names]
    foreach {whole command} {inputs {all_inputs} clock_free {all_inputs -no_clocks} outputs {all_outputs}} {
        if {$type eq "ports" && $names eq [lsort -unique -dictionary [lmap port [{*}$command] { get_full_name $port }]]} {
            return "\[$command\]"
        }
    }
    set groups {}
    foreach name $names {
        dict lappend groups [regsub -all {\[[0-9]+\]} $name {[*]}] $name
    }
    set words {}
    dict for {pattern members} $groups {
        if {[llength $members] > 1 && [sorted_names $type [list $pattern]] eq [lsort -unique $members]} {
            lappend words $pattern
        } else {
            lappend words {*}$members
        }
    }
    return "\[get_$type {[join $words " "]}\]"
}

# Port delays against the mean arrival
# An input delay counts from the mean arrival, so the arrival is added; the external register of an
# output delay is clocked at the mean arrival, so it is taken off.
proc plain_delay {words} {
    set command [lindex $words 0 1]
    set clock ""
    set reference 0
    set kept {}
    for {set i 1} {$i < [llength $words]} {incr i} {
        lassign [lindex $words $i] kind value
        if {$kind eq "text" && $value eq "-reference_pin"} {
            set reference 1
            incr i
            continue
        }
        if {$kind eq "text" && $value eq "-clock"} {
            incr i
            set clock [lindex $words $i 1]
            if {[lindex $words $i 0] eq "objects"} { set clock [lindex $words $i 2 0] }
            lappend kept [list text -clock] [list text $clock]
            continue
        }
        lappend kept [lindex $words $i]
    }
    if {!$reference} { return $words }
    set mean [dict get $::arrival $clock]
    set sign [expr {$command eq "set_output_delay" ? -1 : 1}]
    set delays 0
    set result [list [list text $command]]
    foreach word $kept {
        lassign $word kind value
        if {$kind eq "text" && [string is double -strict $value]} {
            set word [list text [format %.3f [expr {$value + $sign * $mean}]]]
            incr delays
        }
        lappend result $word
    }
    if {$delays != 1} { error "$command: expected one delay value in [lmap word $words { lindex $word 1 }]" }
    return $result
}

proc command_line {words} {
    set line {}
    foreach word $words {
        lassign $word kind value names
        if {$kind eq "objects"} {
            lappend line [pattern_names $value $names]
        } elseif {[regexp {[\s\[\]\$]} $value] || $value eq ""} {
            lappend line "{$value}"
        } else {
            lappend line $value
        }
    }
    return [join $line " "]
}

# Comments
# A constraint takes the comment block right above it and, for the first constraint under a
# heading, the heading block above the variables that it uses. A file's title line is left out.
array set file_lines {}
proc file_line {file number} {
    if {![info exists ::file_lines($file)]} {
        set channel [open $file]
        set ::file_lines($file) [split [read $channel] "\n"]
        close $channel
    }
    return [lindex $::file_lines($file) [expr {$number - 1}]]
}

proc comment_block {file last} {
    set first $last
    while {$first > 1 && [string match "#*" [string trim [file_line $file [expr {$first - 1}]]]]} {
        incr first -1
    }
    if {$first == 1} { return {} }
    set lines {}
    for {set number $first} {$number <= $last} {incr number} {
        lappend lines [string trim [file_line $file $number]]
    }
    return [list "$file:$first" $lines]
}

proc comments_above {file line} {
    set blocks {}
    set number [expr {$line - 1}]
    while {$number >= 1 && [llength $blocks] < 2} {
        set text [string trim [file_line $file $number]]
        if {[string match "#*" $text]} {
            set block [comment_block $file $number]
            if {$block eq ""} break
            set blocks [linsert $blocks 0 $block]
            set number [expr {[lindex [split [lindex $block 0] :] end] - 1}]
            continue
        }
        if {[regexp {^(\S+)} $text -> first] && $first in $::sdc_commands} break
        incr number -1
    }
    return $blocks
}

# Header
proc project_path {path} {
    set root "[pwd]/"
    if {[string first $root $path] == 0} { return [string range $path [string length $root] end] }
    return $path
}

set mode_title [string trimleft [file_line $mode_sdc 1] "# "]
set sources {}
foreach entry $recorded {
    set source [project_path [lindex $entry 0]]
    if {$source ni $sources} { lappend sources $source }
}
set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : "unknown"}]
set header [list \
    "# $mode_title, $corner corner" \
    "# Generated by scripts/handoff_sdc.tcl at commit $commit from" \
    "#   [join $sources {, }]" \
    "#   [file tail $netlist], [file tail $spef]" \
    "#   [join [lmap lib $libs { file tail $lib }] {, }]" \
    "# make handoff writes it again, so edits here are lost." \
    "#" \
    "# Clocks are propagated. Port delays count from the mean clock arrival at the registers, measured" \
    "# on these parasitics at this corner, and stand here as numbers: an input delay is its budget plus" \
    "# the mean arrival, an output delay its budget less it." \
]
dict for {clock time} $arrival {
    lappend header [format "# Mean arrival of %s: %.3f ns" $clock $time]
}

# Body
set body {}
set emitted {}
foreach entry $recorded {
    lassign $entry file line words
    set command [lindex $words 0 1]
    if {$command in {set_input_delay set_output_delay}} {
        set words [plain_delay $words]
    }
    set blocks {}
    foreach block [comments_above $file $line] {
        if {[lindex $block 0] ni $emitted} {
            lappend emitted [lindex $block 0]
            lappend blocks $block
        }
    }
    foreach block $blocks {
        set start [lindex [split [lindex $block 0] :] end]
        if {[string trim [file_line $file [expr {$start - 1}]]] eq "" || $block ne [lindex $blocks 0]} {
            lappend body ""
        }
        lappend body {*}[lindex $block 1]
    }
    lappend body [command_line $words]
    if {$command eq "create_clock"} {
        set name [lindex [lmap word $words { lindex $word 1 }] [lsearch [lmap word $words { lindex $word 1 }] -name]+1]
        lappend body "set_propagated_clock \[get_clocks {$name}\]"
    }
}

set channel [open $out w]
puts $channel [join $header "\n"]
puts $channel ""
puts $channel "current_design $design"
puts $channel [join $body "\n"]
close $channel

# Comparison
# The effective constraints of this session, with each reference pin's delay made a number, must
# equal those of the written file read alone.
set effective $out.effective
set readback $out.readback
write_sdc -no_timestamp -digits 3 $effective.raw
set channel [open $effective.raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $effective w]
foreach line $lines {
    if {[regexp {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> command kind value clock middle rest]} {
        set sign [expr {$kind eq "output" ? -1 : 1}]
        set line "$command [format %.3f [expr {$value + $sign * [dict get $arrival $clock]}]] -clock \[get_clocks {$clock}\]$middle$rest"
    }
    puts $channel $line
}
close $channel
file delete $effective.raw

exec env HANDOFF_VERIFY=$readback [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
if {[catch {exec diff $effective $readback} difference]} {
    puts "handoff_sdc: FAIL, $out does not read back as the effective constraints"
    puts [join [lrange [split $difference "\n"] 0 20] "\n"]
    exit 1
}
file delete $effective $readback
puts "handoff_sdc: wrote $out, [llength $recorded] constraints, read back equal"
