# Top pins: samples on the band's west edge, residuals on its east edge, clock, register and test ports at the south-west corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places ports in order along one edge, from first towards last, at an even pitch.
proc place_row {ports layer edge first last} {
    set count [llength $ports]
    set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set i 0
    foreach port $ports {
        set along [expr {$first + $i * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}

# The band lies between the north and south lane rows, found from the lane instances.
set band_low 0
set band_high 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    set box [$inst getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$center < [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]} {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    } else {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    }
}
set inset 8.0

# Sample inputs
set sample_ports [concat ds_valid [bus_bits ds_data 96] us_valid [bus_bits us_data 96]]
place_row $sample_ports Metal3 west [expr {$band_low + $inset}] [expr {$band_high - $inset}]

# Residual outputs
set residual_ports [concat res_valid [bus_bits res_data 112]]
place_row $residual_ports Metal3 east [expr {$band_low + $inset}] [expr {$band_high - $inset}]

# Clock, resets, register port and test
# clk enters in the west margin, where its trunk starts, and the slow ports follow it eastwards. Its
# pin is as wide as the trunk rule.
place_pin -pin_name clk -layer Metal2 -location {20 0} -pin_size {0.4 0.72} -force_to_die_boundary
set slow_ports [concat rst_n reg_rst_n reg_clk reg_req reg_write [bus_bits reg_addr 8] [bus_bits reg_wdata 32] \
    reg_ack [bus_bits reg_rdata 32] test_mode scan_en [bus_bits scan_in 12] [bus_bits scan_out 12]]
place_row $slow_ports Metal2 south 50.4 [expr {50.4 + 2.88 * ([llength $slow_ports] - 1)}]
