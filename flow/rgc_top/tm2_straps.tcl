# TopMetal2 straps over the lanes at their final width: a change to TopMetal2 alone, on the routed
# layout, in the final stage
#
# The floorplan's grid lays 30 um TopMetal2 straps over the lane straps, the grid with which the
# layout stages were closed. No signal uses TopMetal2, so the straps are narrowed here to the width
# that the floorplan document derives from the top's share of the drop and from TopMetal2's global
# density, and placement, routing and timing stay as the layout stages left them. Each TopVia2
# array that reaches beyond a narrowed strap, and lies under no other TopMetal2 of its net, is
# removed, and remade within the strap where the strap still covers a cut. Run again on a layout
# that it has narrowed, the script changes nothing.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_layer [$tech findLayer TopMetal2]
# 20 um: the top's share of the drop allows 16 um at its aim of 1.1%, and TopMetal2's global
# density stays near 53%, so that the chip's own TopMetal2 has room (floorplan document).
set strap_width [expr {round(20.0 * $dbu)}]
# The pair in the channel between lanes, fed straight from the north taps above it, is narrowed
# from 15 to 10 um in the same ratio, so that it draws no more of the hub's current than before.
set channel_width [expr {round(10.0 * $dbu)}]

proc tm2_overlaps {a1 a2 b1 b2} {
    expr {$a1 < $b2 && $b1 < $a2}
}

# The centre of every TopMetal1 supply strap of every lane, with its net
set centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "TopMetal1"} continue
            dict set centres [expr {([$rect xMin] + [$rect xMax]) / 2}] $net_name
        }
    }
}
if {![dict size $centres]} {
    utl::error FLW 921 "no TopMetal1 supply straps found on the lanes"
}

# The channel between lanes: a gap between the lanes' spans that touches neither die edge
set spans [lsort -integer -index 0 -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set channels {}
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if {[lindex $right 0] > [lindex $left 1]} {
        lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
}
if {[llength $channels] != 1} {
    utl::error FLW 922 "found [llength $channels] channels between the lanes, not 1"
}
lassign [lindex $channels 0] channel_x1 channel_x2

# Narrow every upright TopMetal2 shape of a supply net that is centred on a lane strap of its net,
# or lies in the channel, and is wider than its final width. The parts given up are kept for the
# via check below.
set removed {}
set narrowed 0
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDY] <= [$box getDX]} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[dict exists $centres $centre] && [dict get $centres $centre] eq $net_name} {
                set width $strap_width
            } elseif {$centre > $channel_x1 && $centre < $channel_x2} {
                set width $channel_width
            } else {
                continue
            }
            if {[$box getDX] <= $width} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            set shape_type [$box getWireShapeType]
            odb::dbSBox_destroy $box
            set new_x1 [expr {$centre - $width / 2}]
            set new_x2 [expr {$centre + $width / 2}]
            odb::dbSBox_create $wire $top_layer $new_x1 $y1 $new_x2 $y2 $shape_type
            lappend removed [list $net_name $x1 $y1 $new_x1 $y2] [list $net_name $new_x2 $y1 $x2 $y2]
            incr narrowed
        }
    }
}

# TopMetal2 of each net after the change, binned by 100 um of x, for the via check
set bin [expr {100 * $dbu}]
set tm2 {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
            for {set index [expr {[$box xMin] / $bin}]} {$index <= [$box xMax] / $bin} {incr index} {
                dict lappend tm2 "$net_name $index" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc tm2_covered {tm2 bin net_name x1 y1 x2 y2} {
    set key "$net_name [expr {$x1 / $bin}]"
    if {![dict exists $tm2 $key]} {
        return 0
    }
    foreach rect [dict get $tm2 $key] {
        lassign $rect rx1 ry1 rx2 ry2
        if {$rx1 <= $x1 && $ry1 <= $y1 && $rx2 >= $x2 && $ry2 >= $y2} {
            return 1
        }
    }
    return 0
}

# A TopVia2 array that fills a rectangle given in database units, with 0.5 um of enclosure
proc tm2_via_array {wire x1 y1 x2 y2} {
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
    set name "strap_via2_${rows}x${cols}_${x_enclosure}_${y_enclosure}"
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

# TopVia2 arrays that reach into a part given up
set dropped 0
set remade 0
set cuts 0
foreach net_name {VDD VSS} {
    set parts [lmap part $removed { if {[lindex $part 0] ne $net_name} continue; lrange $part 1 end }]
    if {![llength $parts]} continue
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [$via getTopLayer] ne $top_layer} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] vx1 vy1 vx2 vy2
            set hit 0
            foreach part $parts {
                lassign $part px1 py1 px2 py2
                if {[tm2_overlaps $vx1 $vx2 $px1 $px2] && [tm2_overlaps $vy1 $vy2 $py1 $py2]} {
                    set hit 1
                    break
                }
            }
            if {!$hit || [tm2_covered $tm2 $bin $net_name $vx1 $vy1 $vx2 $vy2]} continue
            odb::dbSBox_destroy $box
            incr dropped
            # the part of the array that the narrowed strap still covers
            set x1 $vx1
            set x2 $vx2
            foreach part $parts {
                lassign $part px1 py1 px2 py2
                if {![tm2_overlaps $vy1 $vy2 $py1 $py2] || ![tm2_overlaps $vx1 $vx2 $px1 $px2]} continue
                if {$px1 <= $x1} {
                    set x1 [expr {max($x1, $px2)}]
                } else {
                    set x2 [expr {min($x2, $px1)}]
                }
            }
            if {$x2 > $x1 && [tm2_covered $tm2 $bin $net_name $x1 $vy1 $x2 $vy2]} {
                set count [tm2_via_array $wire $x1 $vy1 $x2 $vy2]
                if {$count} {
                    incr remade
                    incr cuts $count
                }
            }
        }
    }
}
puts [format "Power grid: %d TopMetal2 shapes narrowed, to %.1f um over the lane straps and %.1f um in the channel,\
    %d TopVia2 arrays removed from the parts given up, %d of them remade within the straps with %d cuts" \
    $narrowed [expr {$strap_width / double($dbu)}] [expr {$channel_width / double($dbu)}] $dropped $remade $cuts]
