# Clock trunk widths on the routed top
foreach lef $::env(TRUNK_LEFS) {
    read_lef $lef
}
read_def $::env(TRUNK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    incr ::faults
    puts "FAIL $text"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Trunk nets, walked back from each lane's clk pin through single-input cells to the port
set trunk {}
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} {
        continue
    }
    incr lanes
    set path {}
    set net [[$inst findITerm clk] getNet]
    while {1} {
        if {$net eq "NULL"} {
            fault "[$inst getName]/clk: the trunk ends on an unconnected pin"
            break
        }
        set path [linsert $path 0 $net]
        if {[llength [$net getBTerms]]} {
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            if {"clk" ni $ports} {
                fault "[$inst getName]/clk: the trunk starts at port [join $ports {, }], not clk"
            }
            break
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $drivers] != 1} {
            fault "[$inst getName]/clk: net [$net getName] has [llength $drivers] drivers"
            break
        }
        set driver [[lindex $drivers 0] getInst]
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || [llength $path] > 64} {
            fault "[$inst getName]/clk: the trunk passes [$driver getName] ([[$driver getMaster] getName]), which is no buffer"
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    puts "[$inst getName]/clk: [join [lmap net $path {$net getName}] { -> }]"
    foreach net $path {
        if {$net ni $trunk} {
            lappend trunk $net
        }
    }
}
if {$lanes != 4} {
    fault "$lanes lane instances, not 4"
}

# Segments and rules of each trunk net
foreach net $trunk {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fault "$name has no routing"
        continue
    }
    set rule [$net getNonDefaultRule]
    set layers [dict create]

    # Segments
    # The router tapers a wire to the default width where it enters a pin, and such a path carries
    # no rule. It is counted like any other segment, with its length, since it carries the same current.
    set narrowest [dict create]
    set narrow_length 0
    set narrow_count 0
    set worst {}
    set iterator [odb::new_dbWirePathItr]
    set wire_path [odb::new_dbWirePath]
    set wire_shape [odb::new_dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        set tapered [expr {[$wire_path cget -rule] eq "NULL" && $rule ne "NULL"}]
        while {[$iterator getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            set tech_layer [$shape getTechLayer]
            set layer [$tech_layer getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
            if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
                dict set narrowest $layer $width
            }
            set minimum [$tech_layer getMinWidth]
            if {$minimum <= 0} {
                set minimum [$tech_layer getWidth]
            }
            if {$width < 2 * $minimum} {
                incr narrow_count
                incr narrow_length $length
                if {![llength $worst] || $width < [lindex $worst 0] || ($width == [lindex $worst 0] && $length > [lindex $worst 1])} {
                    set worst [list $width $length $layer [$shape xMin] [$shape yMin] $tapered $minimum]
                }
            }
            dict set layers $layer $tech_layer
        }
    }
    if {![dict size $narrowest]} {
        fault "$name has no wire segments"
        continue
    }

    # Rule on each layer in use
    if {$rule eq "NULL"} {
        fault "$name has no non-default rule"
    } else {
        foreach layer [dict keys $narrowest] {
            set tech_layer [dict get $layers $layer]
            set minimum [$tech_layer getMinWidth]
            if {$minimum <= 0} {
                set minimum [$tech_layer getWidth]
            }
            set layer_rule [$rule getLayerRule $tech_layer]
            if {$layer_rule eq "NULL"} {
                fault "$name: rule [$rule getName] sets nothing on $layer"
                continue
            }
            if {[$layer_rule getWidth] < 2 * $minimum} {
                fault "$name: rule [$rule getName] gives $layer [microns [$layer_rule getWidth]] um, under twice the minimum width"
            }
            if {[$layer_rule getSpacing] < 2 * [$tech_layer getSpacing]} {
                fault "$name: rule [$rule getName] gives $layer a spacing of [microns [$layer_rule getSpacing]] um, under twice the minimum [microns [$tech_layer getSpacing]] um"
            }
        }
    }

    puts [format "%-20s rule %-12s narrowest %s" $name [expr {$rule eq "NULL" ? "none" : [$rule getName]}] \
        [join [lmap {layer width} $narrowest {format "%s %s" $layer [microns $width]}] {, }]]
    if {$narrow_count} {
        lassign $worst width length layer x y tapered minimum
        fault [format "%s: %d segments, %s um in all, under twice the minimum width, such as %s %s um wide and %s um long at (%s, %s)%s" \
            $name $narrow_count [microns $narrow_length] $layer [microns $width] [microns $length] [microns $x] [microns $y] \
            [expr {$tapered ? ", tapered at a pin" : ""}]]
    }
}

if {$faults} {
    puts "trunk check: $faults faults on [llength $trunk] nets"
    exit 1
}
puts "trunk check: PASS, [llength $trunk] nets"
