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

# Band straps
# pdn.tcl gives the band's lower and upper edge in um. Over every Metal1 rail of the band a TopMetal1
# strap of the rail's net runs the rail's whole length, the upright TopMetal1 straps and their
# TopVia2 arrays are cut out wherever the straps run, and a TopVia2 array joins each strap to every
# TopMetal2 strap of its net that it crosses. The via stacks of the feed and lane strap positions,
# which pdn.tcl left on the rails, join each strap to its rail.
lassign [lmap value $::band_box { expr {round($value * $dbu)} }] band_y1 band_y2
set strap_layer [$tech findLayer TopMetal1]
set strap_space [$strap_layer getSpacing]
set strap_half [expr {round($::rail_strap_width * $dbu / 2)}]
set core [$block getCoreArea]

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
    set name "band_via2_${rows}x${cols}_${x_enclosure}_${y_enclosure}"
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

# Cuts the upright TopMetal1 straps and their TopVia2 arrays out of a rectangle. The straps keep
# their parts outside it, and a part under a TopMetal2 strap of its net gets a new TopVia2 array
# where the cut one lay. Returns the counts of straps and arrays cut and of new cuts.
proc cut_uprights {clip_x1 clip_y1 clip_x2 clip_y2} {
    set block [ord::get_db_block]
    set strap_layer [[[ord::get_db] getTech] findLayer TopMetal1]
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
                utl::error FLW 917 "a part of the TopMetal1 strap at x [expr {$x1 / double([$block getDbUnitsPerMicron])}] um\
                    outside the straps across would be [expr {($to - $from) / double([$block getDbUnitsPerMicron])}] um long,\
                    under the layer's minimum width"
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
    return [list [llength $cut_straps] [llength $cut_vias] $via_count]
}

# Rails of the band, and the TopMetal2 straps over it
# A rail is a Metal1 piece along a row, of which the rows beside the master SRAMs have three. Only
# rails with room for a strap within the band count, so that in the channel between lanes, where
# rows reach beyond the band, the rails outside it keep the gap straps' via stacks.
set rails {}
set top_straps {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" && [$box getDY] > [$box getDX] && [overlaps [$box yMin] [$box yMax] $band_y1 $band_y2]} {
                lappend top_straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "Metal1" && [$box getDX] > [$box getDY]} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y - $strap_half - $strap_space >= $band_y1 && $y + $strap_half + $strap_space <= $band_y2} {
                    lappend rails [list $net_name [expr {max([$box xMin], [$core xMin])}] [expr {min([$box xMax], [$core xMax])}] $y]
                }
            }
        }
    }
}
if {![llength $rails]} {
    utl::error FLW 916 "no rails found in the band"
}

# Rails of one span on neighbouring rows are cut out as one rectangle. VDD and VSS rails of a span
# can end a few nm apart, so spans are matched to the um.
set pitch [expr {round(3.78 * $dbu)}]
set keyed [lmap rail $rails { lassign $rail net_name x1 x2 y; list [expr {$x1 / $dbu}] [expr {$x2 / $dbu}] $y $x1 $x2 }]
set regions {}
set last {}
foreach rail [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lassign $rail key1 key2 y x1 x2
    if {[llength $last] && [lindex $last 0] == $key1 && [lindex $last 1] == $key2 && $y - [lindex $last 5] <= $pitch} {
        lset last 2 [expr {min([lindex $last 2], $x1)}]
        lset last 3 [expr {max([lindex $last 3], $x2)}]
        lset last 5 $y
    } else {
        if {[llength $last]} {
            lappend regions [lrange $last 2 end]
        }
        set last [list $key1 $key2 $x1 $x2 $y $y]
    }
}
lappend regions [lrange $last 2 end]

set cut_straps 0
set cut_vias 0
set via_count 0
foreach region $regions {
    lassign $region x1 x2 y1 y2
    lassign [cut_uprights [expr {$x1 - $strap_space}] [expr {$y1 - $strap_half - $strap_space}] \
        [expr {$x2 + $strap_space}] [expr {$y2 + $strap_half + $strap_space}]] straps vias cuts
    incr cut_straps $straps
    incr cut_vias $vias
    incr via_count $cuts
}
puts "Power grid: band, $cut_straps upright TopMetal1 straps and $cut_vias TopVia2 arrays cut in [llength $regions]\
    spans of rails, $via_count TopVia2 cuts for the parts left"

# The straps along the rails
set via_count 0
foreach rail $rails {
    lassign $rail net_name x1 x2 y
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $wire $strap_layer $x1 [expr {$y - $strap_half}] $x2 [expr {$y + $strap_half}] STRIPE
    foreach strap $top_straps {
        lassign $strap strap_net tx1 ty1 tx2 ty2
        if {$strap_net ne $net_name || $ty1 > $y - $strap_half || $ty2 < $y + $strap_half} continue
        set vx1 [expr {max($tx1, $x1)}]
        set vx2 [expr {min($tx2, $x2)}]
        if {$vx2 > $vx1} {
            incr via_count [top_via2_array $wire $vx1 [expr {$y - $strap_half}] $vx2 [expr {$y + $strap_half}]]
        }
    }
}
puts "Power grid: band, [llength $rails] TopMetal1 straps along the rails, $via_count TopVia2 cuts to the TopMetal2 straps"

# Rail ties at the port groups
# A copy of the narrower of each two neighbouring via stacks of a rail, from Metal1 to TopMetal1,
# goes halfway between them: its vias and the Metal5 patch that the grid generator lays at each
# stack. pdn.tcl gives the span in um and the number of rails next to each band edge. The copy's
# offset is rounded to 10 nm, so that its edges stay on the manufacturing grid.
proc via_of {box} {
    expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}
}
lassign [lmap value $::tie_span { expr {round($value * $dbu)} }] tie_x1 tie_x2
set rail_ys [lsort -integer -unique [lmap rail $rails { lindex $rail 3 }]]
set edge_ys [concat [lrange $rail_ys 0 [expr {$::tie_rails - 1}]] [lrange $rail_ys end-[expr {$::tie_rails - 1}] end]]
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set added 0
foreach net_name {VDD VSS} {
    # the vias and patches below TopMetal1 on the edge rails, by rail and centre
    set stacks {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set layer [[[via_of $box] getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal1"} continue
            }
            if {$layer ni $stack_layers} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$y ni $edge_ys || $x < $tie_x1 || $x > $tie_x2} continue
            dict lappend stacks $y [list $x $box]
        }
    }
    dict for {y shapes} $stacks {
        # whole stacks only, each with its Via1 width
        set columns {}
        foreach entry $shapes {
            lassign $entry x box
            dict lappend columns $x $box
        }
        set found {}
        dict for {x boxes} $columns {
            set vias [lmap box $boxes { expr {[$box isVia] ? $box : [continue]} }]
            set layers [lmap box $vias { [[via_of $box] getBottomLayer] getName }]
            if {[llength [lsort -unique $layers]] != 5} continue
            set width [lindex [lmap box $vias { expr {[[[via_of $box] getBottomLayer] getName] eq "Metal1" ? [$box getDX] : [continue]} }] 0]
            lappend found [list $x $width $boxes]
        }
        set found [lsort -integer -index 0 $found]
        foreach left [lrange $found 0 end-1] right [lrange $found 1 end] {
            set copy [expr {[lindex $left 1] <= [lindex $right 1] ? $left : $right}]
            set offset [expr {round((([lindex $left 0] + [lindex $right 0]) / 2.0 - [lindex $copy 0]) / 10.0) * 10}]
            foreach box [lindex $copy 2] {
                if {[$box isVia]} {
                    odb::dbSBox_create [$box getSWire] [via_of $box] [expr {([$box xMin] + [$box xMax]) / 2 + $offset}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
                } else {
                    odb::dbSBox_create [$box getSWire] [$box getTechLayer] [expr {[$box xMin] + $offset}] [$box yMin] \
                        [expr {[$box xMax] + $offset}] [$box yMax] STRIPE
                }
            }
            incr added
        }
    }
}
puts "Power grid: $added via stacks added halfway between the stacks of the [llength $edge_ys] rails next to the lane edges,\
    over the port groups from [format {%.2f to %.2f} {*}$::tie_span] um"

# Floorplan for the floorplan checks
write_def $::env(RESULTS_DIR)/2_floorplan.def
