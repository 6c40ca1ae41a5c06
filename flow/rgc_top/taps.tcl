# Supply taps: TopMetal2 back to horizontal, and a supply pin on every tap

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer TopMetal2]
$top_layer setDirection HORIZONTAL

# A tap is a TopMetal2 shape of a supply net that touches the north or south die edge. Each rail
# gets one port with a pin on each of its taps, and no other pin: the grid generator also makes
# pins of the rails that end on the west and east die edges, which are removed.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set count 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
            puts [format "Power grid: %s tap on TopMetal2 at %.2f %.2f um, %.2f um wide" $net_name \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                [expr {[$box dx] / double($dbu)}]]
        }
    }
    if {$count != 5} {
        utl::error FLW 913 "$net_name has $count taps on the die edge, not 5"
    }
}

# Band ties
# The Metal5 ties of pdn.tcl, drawn once the grid is built so that the generator does not take
# them for obstructions. Each overlaps the Metal5 pads of its own rail's via stacks.
set tie_layer [$tech findLayer Metal5]
foreach tie $::band_ties {
    lassign $tie net_name x1 y1 x2 y2
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    odb::dbSBox_create $wire $tie_layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}
puts "Power grid: [llength $::band_ties] Metal5 ties drawn"

# Floorplan for the floorplan checks
write_def $::env(RESULTS_DIR)/2_floorplan.def
