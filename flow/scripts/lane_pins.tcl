# Lane ports on the south edge, grouped at the south-east corner
# The corner faces the die centre, where the top's hub meets all four lanes. Ports run west from
# the corner in the order below, two Metal2 tracks apart. Table writes sit farthest west, nearest
# the gap that leads to the SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set order {
    scan_out scan_in scan_en test_mode
    mbist_fail mbist_done mbist_start
    res_valid res_data
    us_valid us_data
    rst_n clk
    smp_valid smp_cur smp_prev smp_cur_bin smp_prev_bin smp_cur_frac smp_prev_frac
    tw_en tw_addr tw_data
}

# Bits of one port, lowest first.
proc port_bits {block name} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend bits [list 0 $port]
        } elseif {[scan [string range $port [string length $name] end] {[%d]} bit] == 1
                  && [string first $name\[ $port] == 0} {
            lappend bits [list $bit $port]
        }
    }
    lmap item [lsort -integer -index 0 $bits] {lindex $item 1}
}

# The clock pin has a free slot on either side and is 1.12 um wide, so that the top's trunk lands on
# it at its rule's width and spacing on whichever Metal2 track it takes. The lanes placed unflipped
# lie 0.16 um off the top's 0.48 um track grid, and the mirrored ones on it.
set pitch $::env(LANE_PIN_PITCH)
set x [expr {[$die xMax] / double($dbu) - $::env(LANE_PIN_CORNER_UM)}]
set y [expr {[$die yMin] / double($dbu) + 0.36}]
set placed 0
foreach name $order {
    set bits [port_bits $block $name]
    if {[llength $bits] == 0} {
        error "lane pins: no port $name"
    }
    foreach port $bits {
        if {$port eq "clk"} {
            set x [expr {$x - $pitch}]
            place_pin -pin_name $port -layer Metal2 -location [list $x $y] -pin_size {1.12 0.72} -force_to_die_boundary
            set x [expr {$x - $pitch}]
        } else {
            place_pin -pin_name $port -layer Metal2 -location [list $x $y] -force_to_die_boundary
        }
        set x [expr {$x - $pitch}]
        incr placed
    }
}

set signals [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]
if {$placed != [llength $signals]} {
    error "lane pins: $placed of [llength $signals] ports placed"
}
puts [format "lane pins: %d ports from x = %.2f to %.2f um" $placed [expr {$x + $pitch}] \
    [expr {[$die xMax] / double($dbu) - $::env(LANE_PIN_CORNER_UM)}]]
