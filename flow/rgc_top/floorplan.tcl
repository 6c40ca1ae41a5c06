# Top floorplan: lanes, master SRAMs and placement blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lanes
# Lane 0 sits unflipped in the north-west, and the others are mirrored so that every lane's port
# group, at its own south-east corner, faces the band next to the die centre.
set lanes [instances_of rgc_lane]
if {[llength $lanes] != 4} {
    utl::error FLW 901 "expected four rgc_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set margin_x 40.0
set margin_y 40.0
set channel [expr {$die_width - 2 * $margin_x - 2 * $lane_width}]
set band_low [expr {$margin_y + $lane_height}]
set band_high [expr {$die_height - $margin_y - $lane_height}]
if {$channel < 0 || $channel > 40.0 + 0.001} {
    utl::error FLW 902 "channel between lanes is [format %.2f $channel] um, outside 0 to 40 um"
}
puts "Floorplan: die [format {%.2f x %.2f} $die_width $die_height] um, lanes [format {%.2f x %.2f} $lane_width $lane_height] um,\
    channel [format %.2f $channel] um, band [format {%.2f to %.2f} $band_low $band_high] um"

set east_x [expr {$die_width - $margin_x - $lane_width}]
set lane_sites [list \
    [list $margin_x $band_high R0] \
    [list $east_x $band_high MY] \
    [list $margin_x $margin_y MX] \
    [list $east_x $margin_y R180]]
foreach inst $lanes site $lane_sites {
    lassign $site x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Master SRAMs
# Tap 0's even and odd tables stand west of the hub and tap 1's east of it. In each pair the upper
# macro keeps its pins at the bottom and the lower one is flipped, so both face the strip between
# them that holds the pair's read-modify-write and broadcast registers. The east pair is the mirror
# image of the west pair.
set srams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $srams] != 4} {
    utl::error FLW 903 "expected four master SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Each pair is centred on the band with a strip of about 150 um, and both macros sit on whole rows.
# What is left of the band above and below the pair stays open for cells.
set row_height 3.78
set row_base [microns [[$block getCoreArea] yMin]]
set strip_target 150.0
set port_column 226.08
set band_middle [expr {($band_low + $band_high) / 2}]
set lower_y [expr {$row_base + round(($band_middle - $strip_target / 2 - $sram_height - $row_base) / $row_height) * $row_height}]
set upper_y [expr {$row_base + round(($band_middle + $strip_target / 2 - $row_base) / $row_height) * $row_height}]
set strip [expr {$upper_y - $lower_y - $sram_height}]
set west_x $port_column
set east_x [expr {$die_width - $port_column - $sram_width}]
puts "Floorplan: master SRAM pairs at x [format %.2f $west_x] and [format %.2f $east_x] um, strip [format %.2f $strip] um,\
    [format %.2f [expr {$lower_y - $band_low}]] um below and [format %.2f [expr {$band_high - $upper_y - $sram_height}]] um above,\
    hub [format {%.2f to %.2f} [expr {$west_x + $sram_width}] $east_x] um"

set sram_sites [list \
    [list $west_x $lower_y MX] \
    [list $west_x $upper_y R0] \
    [list $east_x $lower_y R180] \
    [list $east_x $upper_y MY]]
foreach inst $srams site $sram_sites {
    lassign $site x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Placement blockages
# Cells may not sit in a sliver under 20 um between a master SRAM and the lane beside it, where
# nothing reaches their pins, nor in the west and east margins and the channel beside the lanes,
# whose rails no strap reaches. The rows there are cut away with the macros' own.
proc add_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

foreach x [list $west_x $east_x] {
    if {$lower_y - $band_low < 20.0} {
        add_blockage $x $band_low [expr {$x + $sram_width}] $lower_y
    }
    if {$band_high - $upper_y - $sram_height < 20.0} {
        add_blockage $x [expr {$upper_y + $sram_height}] [expr {$x + $sram_width}] $band_high
    }
}

set lane_east [expr {$margin_x + $lane_width}]
set lane_west [expr {$die_width - $margin_x - $lane_width}]
set core_low [microns [[$block getCoreArea] yMin]]
set core_high [microns [[$block getCoreArea] yMax]]
foreach {y1 y2} [list $core_low $band_low $band_high $core_high] {
    add_blockage 0 $y1 $margin_x $y2
    add_blockage $lane_east $y1 $lane_west $y2
    add_blockage [expr {$die_width - $margin_x}] $y1 $die_width $y2
}
