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

# Hub straps
# pdn.tcl gives the hub's part of the band as {x1 y1 x2 y2} in um. There the upright TopMetal1
# straps and their TopVia2 arrays are cut out, and a TopMetal1 strap runs across over every rail,
# of the rail's net, from one master SRAM pair to the other. The via stacks of the feed and lane
# strap positions, which pdn.tcl left on the rails, join each strap to its rail, and a TopVia2 array
# joins it to every TopMetal2 strap of its net that it crosses.
lassign [lmap value $::hub_straps { expr {round($value * $dbu)} }] hub_x1 hub_y1 hub_x2 hub_y2
set strap_layer [$tech findLayer TopMetal1]
set strap_space [$strap_layer getSpacing]
set strap_half [expr {round($::hub_strap_width * $dbu / 2)}]
set clip_x1 [expr {$hub_x1 - $strap_space}]
set clip_x2 [expr {$hub_x2 + $strap_space}]
set hub_middle [expr {($hub_x1 + $hub_x2) / 2}]

proc overlaps {a1 a2 b1 b2} {
    expr {$a1 < $b2 && $b1 < $a2}
}

# A TopVia2 array that fills a rectangle given in database units, with the cut layer's enclosure
proc top_via2_array {wire x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set cut [$tech findLayer TopVia2]
    set size [$cut getWidth]
    set space [$cut getSpacing]
    set enclosure 500
    set cols [expr {($x2 - $x1 - 2 * $enclosure + $space) / ($size + $space)}]
    set rows [expr {($y2 - $y1 - 2 * $enclosure + $space) / ($size + $space)}]
    if {$cols < 1 || $rows < 1} {
        return 0
    }
    # enclosures rounded down to the 5 nm grid, so that the array's edges stay on it
    set width [expr {$cols * $size + ($cols - 1) * $space}]
    set height [expr {$rows * $size + ($rows - 1) * $space}]
    set x_enclosure [expr {(($x2 - $x1 - $width) / 2) / 5 * 5}]
    set y_enclosure [expr {(($y2 - $y1 - $height) / 2) / 5 * 5}]
    set name "hub_via2_${rows}x${cols}_${x_enclosure}_${y_enclosure}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer $cut
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $size
        $params setYCutSize $size
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $x_enclosure
        $params setYBottomEnclosure $y_enclosure
        $params setXTopEnclosure $x_enclosure
        $params setYTopEnclosure $y_enclosure
        $params setNumCutRows $rows
        $params setNumCutCols $cols
        set via [odb::dbVia_create $block $name]
        $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
        $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {$x1 + $width / 2 + $x_enclosure}] [expr {$y1 + $height / 2 + $y_enclosure}] STRIPE
    return [expr {$rows * $cols}]
}

# Rails under the hub, and the TopMetal2 straps over it
set rails {}
set top_straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [$box getDY] > [$box getDX] && [overlaps [$box yMin] [$box yMax] $hub_y1 $hub_y2]} {
                lappend top_straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "Metal1" && [$box getDX] > [$box getDY] && [$box xMin] <= $hub_middle && [$box xMax] >= $hub_middle} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y - $strap_half - $strap_space >= $hub_y1 && $y + $strap_half + $strap_space <= $hub_y2} {
                    dict set rails $y $net_name
                }
            }
        }
    }
}
if {![dict size $rails]} {
    utl::error FLW 916 "no rails found under the hub"
}
set rail_ys [lsort -integer [dict keys $rails]]
# The upright straps are cut from a space below the lowest strap across to a space above the
# highest, so that in the channel between lanes, where rows reach beyond the band, the rails
# outside that range keep the gap straps' via stacks.
set clip_y1 [expr {[lindex $rail_ys 0] - $strap_half - $strap_space}]
set clip_y2 [expr {[lindex $rail_ys end] + $strap_half + $strap_space}]

set cut_straps {}
set cut_vias {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![overlaps [$box xMin] [$box xMax] $clip_x1 $clip_x2] || ![overlaps [$box yMin] [$box yMax] $clip_y1 $clip_y2]} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend cut_vias [list $net_name $box]
                }
            } elseif {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                lappend cut_straps [list $net_name $wire $box]
            }
        }
    }
}

# The upright straps keep their parts outside the band. A part under a TopMetal2 strap of its net
# gets a new TopVia2 array where the cut one lay.
set pieces {}
foreach cut $cut_straps {
    lassign $cut net_name wire box
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbSBox_destroy $box
    # A part that holds no more than the top of a via stack still covers it, since the stack's
    # TopMetal1 pad alone is narrower than the layer's minimum width.
    foreach {from to} [list $y1 [expr {min($y2, $clip_y1)}] [expr {max($y1, $clip_y2)}] $y2] {
        if {$to <= $from} continue
        if {$to - $from < [$strap_layer getWidth]} {
            utl::error FLW 917 "a part of the TopMetal1 strap at x [expr {$x1 / double($dbu)}] um outside the hub would be\
                [expr {($to - $from) / double($dbu)}] um long, under the layer's minimum width"
        }
        odb::dbSBox_create $wire $strap_layer $x1 $from $x2 $to STRIPE
        lappend pieces [list $net_name $wire $x1 $from $x2 $to]
    }
}
set via_count 0
foreach cut $cut_vias {
    lassign $cut net_name box
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
        lassign $piece piece_net wire px1 py1 px2 py2
        if {$piece_net ne $net_name || ![overlaps $px1 $px2 $x1 $x2] || ![overlaps $py1 $py2 $y1 $y2]} continue
        incr via_count [top_via2_array $wire [expr {max($px1, $x1)}] [expr {max($py1, $y1)}] [expr {min($px2, $x2)}] [expr {min($py2, $y2)}]]
    }
}
puts "Power grid: hub, [llength $cut_straps] upright TopMetal1 straps and [llength $cut_vias] TopVia2 arrays cut\
    out of the band, $via_count TopVia2 cuts for the parts outside it"

# The straps across the hub
set strap_count 0
set via_count 0
foreach y $rail_ys {
    set net_name [dict get $rails $y]
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $wire $strap_layer $hub_x1 [expr {$y - $strap_half}] $hub_x2 [expr {$y + $strap_half}] STRIPE
    incr strap_count
    foreach strap $top_straps {
        lassign $strap strap_net x1 y1 x2 y2
        if {$strap_net ne $net_name || $y1 > $y - $strap_half || $y2 < $y + $strap_half} continue
        set x1 [expr {max($x1, $hub_x1)}]
        set x2 [expr {min($x2, $hub_x2)}]
        if {$x2 > $x1} {
            incr via_count [top_via2_array $wire $x1 [expr {$y - $strap_half}] $x2 [expr {$y + $strap_half}]]
        }
    }
}
puts [format "Power grid: hub, %d TopMetal1 straps across from %.2f to %.2f um, %d TopVia2 cuts to the TopMetal2 straps" \
    $strap_count [expr {$hub_x1 / double($dbu)}] [expr {$hub_x2 / double($dbu)}] $via_count]

# Floorplan for the floorplan checks
write_def $::env(RESULTS_DIR)/2_floorplan.def
