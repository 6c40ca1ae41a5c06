# Hand-off check, abstract of one level against its netlist, from the hand-off folder and the kit alone
#
# Findings are PASS or FAIL lines, and the session ends with a DONE line.

set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_FOLDER)
set kit_lefs $::env(CHECK_KIT_LEFS)
set supply_layer $::env(CHECK_SUPPLY_LAYER)
set tag "$level abstract"
set failures 0

proc fail {text} {
    puts "FAIL $::tag: $text"
    incr ::failures
}

proc pass {text} {
    puts "PASS $::tag: $text"
}

proc finish {} {
    puts "DONE $::tag: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

proc need {path} {
    if {![file readable $path]} {
        fail "missing [file tail $path]"
        finish
    }
    return $path
}

# Abstracts
# The top's netlist holds the lanes, whose abstract comes from the lane's hand-off folder.
set lefs $kit_lefs
if {$level eq "rgc_top"} {
    lappend lefs $::env(CHECK_LANE_FOLDER)/rgc_lane.lef
}
lappend lefs $folder/$level.lef
foreach lef $lefs {
    if {[catch {read_lef [need $lef]} message]} {
        fail "[file tail $lef]: $message"
        finish
    }
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
    finish
}
pass "$level.lef: macro $level of [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

# Netlist
if {[catch {read_verilog [need $folder/$level.v]; link_design $level} message]} {
    fail "netlist: $message"
    finish
}
set block [ord::get_db_block]

# Signal pins
# Every port of the netlist needs a pin with a shape in the abstract, and the abstract has no
# signal pin that the netlist lacks.
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set shapeless {}
set absent {}
foreach port $ports {
    set mterm [$master findMTerm $port]
    if {$mterm eq "NULL"} {
        lappend absent $port
        continue
    }
    set shapes 0
    foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
    if {!$shapes} { lappend shapeless $port }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getName] ni $ports} { lappend extra [$mterm getName] }
}
if {[llength $absent]} { fail "[llength $absent] netlist ports without a pin, [join [lrange $absent 0 4] {, }]" }
if {[llength $shapeless]} { fail "[llength $shapeless] pins without a shape, [join [lrange $shapeless 0 4] {, }]" }
if {[llength $extra]} { fail "[llength $extra] pins that the netlist lacks, [join [lrange $extra 0 4] {, }]" }
if {![llength $absent] && ![llength $shapeless] && ![llength $extra]} {
    pass "every one of the [llength $ports] netlist ports has a pin with a shape"
}

# Supply pins
# The top's taps touch the north or the south edge on TopMetal2; the lane's supply pins are its
# TopMetal1 straps.
set height [$master getHeight]
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        fail "no $use pin $net"
        continue
    }
    set north {}
    set south {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $supply_layer} continue
            incr shapes
            set middle [format %.2f [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
            if {[$box yMax] == $height} { lappend north $middle }
            if {[$box yMin] == 0} { lappend south $middle }
        }
    }
    set expected $::env(CHECK_TAPS_$net)
    if {$expected eq ""} {
        if {$shapes} {
            pass "$net has $shapes shapes on $supply_layer"
        } else {
            fail "$net has no shape on $supply_layer"
        }
        continue
    }
    set found [concat [lsort -real $north] [lsort -real $south]]
    if {[llength $north] != 3 || [llength $south] != 2} {
        fail "$net has [llength $north] taps on the north edge and [llength $south] on the south edge on $supply_layer, 3 and 2 expected"
    }
    set misplaced {}
    foreach x $expected {
        if {![llength [lmap at $found { expr {abs($at - $x) <= 0.01 ? $at : [continue]} }]]} { lappend misplaced $x }
    }
    if {[llength $misplaced]} {
        fail "$net has no tap at x = [join $misplaced {, }] um (found [join $found {, }])"
    } elseif {[llength $north] == 3 && [llength $south] == 2} {
        pass "$net taps on $supply_layer at x = [join [lsort -real $north] {, }] um (north) and [join [lsort -real $south] {, }] um (south)"
    }
}

finish
