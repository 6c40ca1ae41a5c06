# Overrange ECO on the routed top
# The counter and the read override are joined to the routed layout of the base release. Every
# base cell stays where it is; the new cells take free sites near the nets that they read and
# drive, and only the nets that the ECO touches are routed again.
define_corners slow fast
foreach lib $::env(ECO_LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells $::env(ECO_FILL_CELLS)

# Wire of a net as text, to tell afterwards whether the router changed it
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 { lappend text [list $op [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend text [$decoder getPoint] }
            5 { lappend text [$decoder getPoint_ext] }
            6 { lappend text [[$decoder getVia] getName] }
            7 { lappend text [[$decoder getTechVia] getName] }
            8 { lappend text [$decoder getRect] }
            11 { lappend text rule }
        }
        set op [$decoder next]
    }
    return $text
}

# Pins of a net, to tell which nets the ECO joined
proc pin_set {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

proc changed_nets {block pins_before} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $pins_before $name] || [pin_set $net] ne [dict get $pins_before $name]} {
            lappend nets $net
        }
    }
    return $nets
}

proc new_nets {block pins_before} {
    return [lmap net [$block getNets] {expr {[dict exists $pins_before [$net getName]] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Base layout
# Cells and wires before the ECO, so that every change can be counted afterwards.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set wires_before [$net getName] [wire_text $net]
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [pin_set $net]
    }
}
set trunk_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq "NULL" ? [continue] : [$net getName]}}]
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4

remove_fillers
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -start_incremental

# Join
# The new flops are swapped for scan flops with the flow's own map, as every flop of the base was.
set ::env(OVERRANGE_COUNTER_NETLIST) $::env(ECO_COUNTER_NETLIST)
set ::env(OVERRANGE_READ_NETLIST) $::env(ECO_READ_NETLIST)
source $::env(ECO_JOIN_TCL)
set new_names [lmap inst $::overrange_new_insts {$inst getName}]
source $::env(ECO_SCAN_SWAP_TCL)
set new_insts [lmap name $new_names {$block findInst $name}]
set new_flops [lmap inst $new_insts {expr {[[$inst getMaster] getName] in $::env(ECO_SCAN_FLOPS) ? $inst : [continue]}}]

# Start points
# The compare logic and the hits register stand at the res_ port registers, whose outputs they
# read, and the count, its adder and gate and the read override at the register file's read data
# flops, so that only the hits and the gate's enable cross the band. Each new cell starts at the
# mean of the pins that it shares a net with, the base cells' pins fixed and the new cells'
# moving, repeated until the places settle. The compare cone is placed first from its inputs
# alone, and the rest then from everything but the cone, which would string the adder out along
# the band. Clock, reset and scan pins are left out, since the ECO joins them to their trees
# afterwards.
set skipped_pins {CLK RESET_B SCE SCD}
proc signal_nets {inst skipped_pins inputs_only} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in $skipped_pins || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$inputs_only && ![$iterm isInputSignal]} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

set cone [lmap inst $new_insts {expr {[string match {u_overrange.hits*} [$inst getName]] ? $inst : [continue]}}]
set pending $cone
while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach net [signal_nets $inst $skipped_pins 1] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] in $new_insts && [$driver getInst] ni $cone} {
            lappend cone [$driver getInst]
            lappend pending [$driver getInst]
        }
    }
}
set rest [lmap inst $new_insts {expr {$inst in $cone ? [continue] : $inst}}]

# Mean places of a group of new cells; every cell outside the group stays where it is, and the
# cells in others do not count. A net marked driver only counts its driver alone.
proc settle {group others nets_of position} {
    for {set round 0} {$round < 50} {incr round} {
        foreach inst $group {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0
            foreach {net driver_only} [dict get $nets_of $inst] {
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {$other eq $inst || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
                        continue
                    }
                    if {$driver_only && ![$iterm isOutputSignal]} {
                        continue
                    }
                    if {$other in $others} {
                        continue
                    } elseif {[dict exists $position $other]} {
                        lassign [dict get $position $other] x y
                    } else {
                        lassign [inst_center $other] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr weight
                }
            }
            if {$weight > 0} {
                dict set position $inst [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
            }
        }
    }
    return $position
}

set start [inst_center [dict get $registers res_valid]]
set position [dict create]
set nets_of [dict create]
foreach inst $cone {
    dict set position $inst $start
    dict set nets_of $inst [concat {*}[lmap net [signal_nets $inst $skipped_pins 1] {list $net 1}]]
}
set position [settle $cone $rest $nets_of $position]
set start [inst_center [dict get $registers "u_reg_file.response_rdata\[0\]"]]
foreach inst $rest {
    dict set position $inst $start
    dict set nets_of $inst [concat {*}[lmap net [signal_nets $inst $skipped_pins 0] {list $net 0}]]
}
set position [settle $rest $cone $nets_of $position]

foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Legalization
# Every base cell is locked while the placer runs, so that only the movable cells find sites.
proc with_base_locked {block movable command} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $movable || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
    uplevel 1 $command
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

proc legalize {block movable} {
    with_base_locked $block $movable detailed_placement
}

# Spreading
# The placer spreads the new cells from their start points into the room around them, for short
# wires, before they are legalized.
with_base_locked $block $new_insts [list global_placement -incremental -skip_io -density $::env(ECO_PLACE_DENSITY)]
legalize $block $new_insts

# Count clock
# The gate drives the count flops through buffers of its own, at most the fanout limit each, as
# the base's gates drive theirs through their trees. The flops go to the buffers in groups of
# neighbours, by rows of the placement.
set gate_output [[$block findInst u_overrange.u_count_gate.u_cell] findITerm GCLK]
set count_flops [lsort -command {apply {{a b} {
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [lmap iterm [[$gate_output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]]
set groups [expr {([llength $count_flops] + $::env(ECO_MAX_FANOUT) - 1) / $::env(ECO_MAX_FANOUT)}]
set per_group [expr {([llength $count_flops] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set loads [lrange $count_flops [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [get_pins [lmap inst $loads {expr {"[$inst getName]/CLK"}}]] \
        -buffer_name u_overrange.count_clock_buffer -net_name u_overrange.count_clock
}
set new_insts [lmap name [concat $new_names [lmap inst [$block getInsts] {expr {[string match u_overrange.count_clock_buffer* [$inst getName]] ? [$inst getName] : [continue]}}]] {$block findInst $name}]
puts "overrange eco: count clock through $groups buffers of at most $per_group flops"
legalize $block $new_insts

# Trees of the clock, reset and scan enable
proc one_input {inst} {
    return [expr {[llength [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 1}]
}

# The net at the head of a buffer tree, and each of the tree's nets with its count of inverters
proc tree_root {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![one_input [$driver getInst]]} {
            return $net
        }
        set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        set net [$input getNet]
    }
    error "overrange eco: tree above [$net getName] is over 64 cells deep"
}

proc tree_nets {root} {
    set nets [dict create $root 0]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![one_input $inst]} {
                continue
            }
            set inverts [string match *inv* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $nets $next]} {
                    dict set nets $next [expr {([dict get $nets $net] + $inverts) % 2}]
                    lappend pending $next
                }
            }
        }
    }
    return $nets
}

# Of the candidate nets with room and a pin within reach, the one whose driver the tree reaches
# earliest
proc early_net {candidates x y reach} {
    set best ""
    set best_arrival 0
    dict for {net points} $candidates {
        if {[llength [$net getITerms]] - 1 >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set near 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set driver [$net getFirstOutput]
        set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        if {$best eq "" || $arrival < $best_arrival} {
            set best $net
            set best_arrival $arrival
        }
    }
    return $best
}

estimate_parasitics -placement
set reach [expr {$::env(ECO_TREE_REACH_UM) * $dbu}]
set clock_net [[[dict get $registers res_valid] findITerm CLK] getNet]
set reset_net [[[dict get $registers res_valid] findITerm RESET_B] getNet]
set clock_leaves [dict create]
dict for {net inverters} [tree_nets [tree_root $clock_net]] {
    set points [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in $::env(ECO_SCAN_FLOPS) && [$iterm getInst] ni $new_insts ? [inst_center [$iterm getInst]] : [continue]}}]
    if {[llength $points] && [$net getFirstOutput] ne "NULL"} {
        dict set clock_leaves $net $points
    }
}

# Of the candidate nets with room and a pin within reach, the one whose driver has the most setup
# slack, so that the new load stays off the tree's critical paths
proc slack_net {candidates x y reach} {
    set best ""
    set best_slack 0
    dict for {net points} $candidates {
        if {[llength [$net getITerms]] - 1 >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        set near 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set driver [$net getFirstOutput]
        set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
        if {$best eq "" || $slack > $best_slack} {
            set best $net
            set best_slack $slack
        }
    }
    return $best
}

# Nets of a tree with the leaf's polarity, each with the places of its base pins
proc tree_candidates {leaf new_insts} {
    set tree [tree_nets [tree_root $leaf]]
    set candidates [dict create]
    dict for {net inverters} $tree {
        if {$inverters != [dict get $tree $leaf] || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set points [lmap iterm [$net getITerms] {expr {[$iterm getInst] in $new_insts ? [continue] : [inst_center [$iterm getInst]]}}]
        if {[llength $points]} {
            dict set candidates $net $points
        }
    }
    return $candidates
}

# Reset and scan enable through buffers of the ECO's own
# The new flops of the compare side and of the count side each take their reset and scan enable
# from buffers of their own, at most the fanout limit each, under one buffer that joins the net of
# the tree with room near the group whose driver has the most slack, beside that net's nearest pin.
# A base net so gains one load and no long wire, and no repair splits it. The tree's earliest net
# near the count side lies on the reset path into the lanes, and one load there took 0.067 ns from
# the top's shift-mode setup (run eco-r2).
set reset_nets [tree_candidates $reset_net $new_insts]
set scan_enable_nets [tree_candidates [[[dict get $registers res_valid] findITerm SCE] getNet] $new_insts]

proc group_center {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc own_buffer {block master name input output_net loads place} {
    set buffer [odb::dbInst_create $block $master $name]
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $input
        } elseif {[$term isOutputSignal]} {
            $term connect $output_net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc own_tree {block pin group candidates reach prefix} {
    set loads [lmap inst $group {expr {[$inst findITerm $pin] eq "NULL" ? [continue] : [$inst findITerm $pin]}}]
    set loads [lsort -command {apply {{a b} {
        lassign [inst_center [$a getInst]] ax ay
        lassign [inst_center [$b getInst]] bx by
        expr {$ay != $by ? $ay - $by : $ax - $bx}
    }}} $loads]
    lassign [group_center $loads] x y
    set source [slack_net $candidates $x $y $reach]
    if {$source eq ""} {
        error "overrange eco: no $pin net with room within reach of $prefix"
    }
    # the head buffer stands at the source's nearest pin, so the base net gains no long wire
    set head ""
    set best 0
    foreach iterm [$source getITerms] {
        lassign [inst_center [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$head eq "" || $distance < $best} {
            set head [list $px $py]
            set best $distance
        }
    }
    set master [[ord::get_db] findMaster $::env(ECO_TREE_BUFFER)]
    set fanout $::env(ECO_MAX_FANOUT)
    set leaves [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set per_leaf [expr {([llength $loads] + $leaves - 1) / $leaves}]
    set buffers {}
    if {$leaves == 1} {
        lappend buffers [own_buffer $block $master ${prefix}_buffer_0 $source [new_net $block ${prefix}_0] $loads $head]
    } else {
        set root_net [new_net $block ${prefix}_$leaves]
        for {set leaf 0} {$leaf < $leaves} {incr leaf} {
            set group_loads [lrange $loads [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
            lappend buffers [own_buffer $block $master ${prefix}_buffer_$leaf $root_net [new_net $block ${prefix}_$leaf] $group_loads [group_center $group_loads]]
        }
        lappend buffers [own_buffer $block $master ${prefix}_buffer_$leaves $source $root_net {} $head]
    }
    puts "overrange eco: $pin of [llength $loads] flops from [$source getName] through [llength $buffers] buffers"
    return $buffers
}

set cone_flops [lmap inst $new_flops {expr {[string match {u_overrange.hits*} [$inst getName]] ? $inst : [continue]}}]
set count_flops [lmap inst $new_flops {expr {$inst in $cone_flops ? [continue] : $inst}}]
set tree_buffers {}
foreach {group name} [list $cone_flops compare $count_flops count] {
    lappend tree_buffers {*}[own_tree $block RESET_B $group $reset_nets $reach u_overrange.${name}_reset]
    lappend tree_buffers {*}[own_tree $block SCE $group $scan_enable_nets $reach u_overrange.${name}_scan_enable]
}
set gate [$block findInst u_overrange.u_count_gate.u_cell]
[$gate findITerm SCE] disconnect
[$gate findITerm SCE] connect [[[lindex $count_flops 0] findITerm SCE] getNet]
lappend new_insts {*}$tree_buffers
lappend new_names {*}[lmap buffer $tree_buffers {$buffer getName}]
legalize $block $tree_buffers

# Count clock gate
# The gate and the count clock's buffers add about ECO_COUNT_CLOCK_LEAD to the clock, so the gate
# takes the net of the clock tree, of the leaves' polarity and with room, whose arrival comes
# nearest to that much before the mean arrival at the leaves near it, as the base's gates hang
# higher in the tree than the registers beside them.
set clock_tree [tree_nets [tree_root $clock_net]]
set gate_pin [[$block findInst u_overrange.u_count_gate.u_cell] findITerm CLK]
lassign [inst_center [$gate_pin getInst]] x y
set arrivals {}
dict for {net points} $clock_leaves {
    foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
            set driver [$net getFirstOutput]
            lappend arrivals [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            break
        }
    }
}
if {[llength $arrivals] == 0} {
    error "overrange eco: no clock leaf within reach of the count clock gate"
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(ECO_COUNT_CLOCK_LEAD)}]
set gate_net ""
set best 0
dict for {net inverters} $clock_tree {
    set driver [$net getFirstOutput]
    if {$inverters != [dict get $clock_tree $clock_net] || $driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"
        || [llength [$net getITerms]] - 1 >= $::env(ECO_MAX_FANOUT)} {
        continue
    }
    set near 0
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] px py
        if {abs($px - $x) + abs($py - $y) <= 2 * $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    if {$gate_net eq "" || abs($arrival - $target) < $best} {
        set gate_net $net
        set best [expr {abs($arrival - $target)}]
    }
}
if {$gate_net eq ""} {
    error "overrange eco: no clock net with room near the count clock gate"
}
$gate_pin disconnect
$gate_pin connect $gate_net
puts [format "overrange eco: count clock gate on %s, %.3f ns from the aim of %.3f ns" [$gate_net getName] $best $target]

# Clock
set moved_pins 0
set crowded_pins {}
foreach inst $new_insts {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] ne $clock_net} {
        continue
    }
    lassign [inst_center $inst] x y
    set net [early_net $clock_leaves $x $y $reach]
    if {$net eq ""} {
        lappend crowded_pins $iterm
        continue
    }
    $iterm disconnect
    $iterm connect $net
    incr moved_pins
}
puts "overrange eco: $moved_pins clock pins joined to leaves of the tree"

# Clock pins with no leaf to spare near them share a leaf driver of their own, a copy of the
# nearest leaf's driver on the same input net, so that they see that leaf's polarity and about its
# arrival.
if {[llength $crowded_pins]} {
    set sum_x 0
    set sum_y 0
    foreach iterm $crowded_pins {
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $crowded_pins]}]
    set y [expr {$sum_y / [llength $crowded_pins]}]
    set nearest ""
    set best 0
    dict for {net points} $clock_leaves {
        set input [lindex [lmap term [[[$net getFirstOutput] getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        if {[llength [[$input getNet] getITerms]] - 1 >= $::env(ECO_MAX_FANOUT)} {
            continue
        }
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $net
                set best $distance
            }
        }
    }
    if {$nearest eq "" || [llength $crowded_pins] > $::env(ECO_MAX_FANOUT)} {
        error "overrange eco: no leaf driver can be copied for [llength $crowded_pins] clock pins"
    }
    set model [[$nearest getFirstOutput] getInst]
    set input [lindex [lmap term [$model getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    set driver [odb::dbInst_create $block [$model getMaster] u_overrange.leaf_clock_buffer]
    set leaf [new_net $block u_overrange.leaf_clock]
    $leaf setSigType CLOCK
    [$driver findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$driver findITerm [[[$nearest getFirstOutput] getMTerm] getName]] connect $leaf
    foreach iterm $crowded_pins {
        $iterm disconnect
        $iterm connect $leaf
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend new_insts $driver
    lappend new_names [$driver getName]
    legalize $block [list $driver]
    puts "overrange eco: [llength $crowded_pins] clock pins on a copy of [[$model getMaster] getName] [$model getName] beside [$nearest getName]"
}

# Scan chains
# The new flops join chains 8 to 10, an equal share each, from west to east. Each share goes in
# between two neighbouring flops of its chain, before the flop nearest to the share's middle, in
# the order of a walk from that point.
proc chain_flops {block port scan_masters} {
    set flops {}
    set net [[$block findBTerm $port] getNet]
    set visited {}
    while {$net ne "NULL" && $net ni $visited} {
        lappend visited $net
        set next "NULL"
        set pending [list $net]
        while {[llength $pending] && $next eq "NULL"} {
            set pending [lassign $pending current]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
                    set next $inst
                    break
                }
                if {[$iterm isInputSignal] && [llength [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 1} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        lappend flops $next
        set net [[$next findITerm Q] getNet]
    }
    return $flops
}

set chains $::env(ECO_SCAN_CHAINS)
set scan_masters $::env(ECO_SCAN_FLOPS)
set new_flops [lsort -command {apply {{a b} {expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}}}} $new_flops]
set share [expr {([llength $new_flops] + [llength $chains] - 1) / [llength $chains]}]
set lengths {}
foreach chain $chains {
    set group [lrange $new_flops 0 [expr {$share - 1}]]
    set new_flops [lrange $new_flops $share end]
    set flops [chain_flops $block "$::env(SCAN_IN_PORT)\[$chain\]" $scan_masters]
    if {[llength $flops] == 0} {
        error "overrange eco: chain $chain has no flops"
    }
    if {[llength $group] == 0} {
        lappend lengths "$chain [llength $flops]"
        continue
    }
    set middle_x 0
    set middle_y 0
    foreach inst $group {
        lassign [inst_center $inst] x y
        incr middle_x $x
        incr middle_y $y
    }
    set middle_x [expr {$middle_x / [llength $group]}]
    set middle_y [expr {$middle_y / [llength $group]}]
    set after ""
    set best 0
    foreach flop [lrange $flops 1 end] {
        lassign [inst_center $flop] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$after eq "" || $distance < $best} {
            set after $flop
            set best $distance
        }
    }
    set order {}
    set point [list $middle_x $middle_y]
    while {[llength $group]} {
        set closest [lindex $group 0]
        set best -1
        foreach inst $group {
            lassign [inst_center $inst] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best < 0 || $distance < $best} {
                set closest $inst
                set best $distance
            }
        }
        lappend order $closest
        set point [inst_center $closest]
        set group [lsearch -all -inline -not -exact $group $closest]
    }
    set scan_pin [$after findITerm SCD]
    set net [$scan_pin getNet]
    $scan_pin disconnect
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }
    $scan_pin connect $net
    set length [llength [chain_flops $block "$::env(SCAN_IN_PORT)\[$chain\]" $scan_masters]]
    if {$length != [llength $flops] + [llength $order]} {
        error "overrange eco: chain $chain has $length flops after the join, [expr {[llength $flops] + [llength $order]}] expected"
    }
    lappend lengths "$chain $length"
}
puts "overrange eco: chains [join [lmap entry $lengths {format {%d %d flops} {*}$entry}] {, }]"

# Base cells and nets kept
# Only the new cells and the new nets may be buffered or resized. Every base cell and every base
# net is kept, the joined ones too, so no repair can resize a base cell or put a buffer into a base
# net, which on the reset tree took 0.3 ns from the reset paths into the lanes (run eco-r2).
proc keep_base {block new_insts joined} {
    set kept {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_insts && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    foreach net [$block getNets] {
        if {$net ni $joined && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    return $kept
}

proc release_base {kept} {
    foreach object $kept {
        $object setDoNotTouch 0
    }
}

proc new_cells {block before fill_cells} {
    return [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] || [[$inst getMaster] getName] in $fill_cells ? [continue] : $inst}}]
}

# Electrical repair of the new nets
estimate_parasitics -placement
set kept [keep_base $block $new_insts [new_nets $block $pins_before]]
repair_design
release_base $kept
legalize $block [new_cells $block $before $fill_cells]

# Global route of the joined nets
# Every net whose pins changed loses its wires and is routed again.
set joined [changed_nets $block $pins_before]
foreach net $joined {
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "overrange eco: trunk net [$net getName] was joined"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Setup repair of the new paths
# The placement's estimate read the new paths over half a nanosecond faster than the routed layout,
# so they are repaired on the global routes, to a margin above the base's, and only they are timed
# for it: the base's endpoints are left out while the repair runs, since it could not change them
# and stops at the first that it cannot mend.
estimate_parasitics -global_routing
global_route -start_incremental
set new_insts [new_cells $block $before $fill_cells]
set new_endpoints {}
foreach inst $new_insts {
    foreach pin {D GATE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend new_endpoints "[$inst getName]/$pin"
        }
    }
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend new_endpoints "[[dict get $registers "u_reg_file.response_rdata\[$bit\]"] getName]/D"
}
set new_endpoints [get_pins $new_endpoints]
set base_endpoints {}
set gate_pins [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "[$inst getName]/GATE" : [continue]}}]
foreach pin [concat [all_registers -data_pins] [get_pins $gate_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro==1"] -filter "direction==input"]] {
    if {$pin ni $new_endpoints} {
        lappend base_endpoints $pin
    }
}
set_false_path -setup -to $base_endpoints
set_false_path -setup -to [all_outputs]
report_worst_slack -max -digits 4
set kept [keep_base $block $new_insts [new_nets $block $pins_before]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_size_down -copy_registers off
release_base $kept
report_worst_slack -max -digits 4
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
legalize $block [new_cells $block $before $fill_cells]

# New, resized and moved cells
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $inst
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
    }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
puts "overrange eco: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $moved] moved"
foreach inst $resized {
    puts "overrange eco: resized [$inst getName] [lindex [dict get $before [$inst getName]] 0] to [[$inst getMaster] getName]"
}
if {[llength $moved] || $removed} {
    error "overrange eco: a base cell was moved or removed"
}
set areas [dict create]
foreach inst $added {
    set master [$inst getMaster]
    set kind [regsub {_[0-9]+$} [$master getName] {}]
    dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {kind area} $areas {
    puts [format "overrange eco: added %-24s %8.1f um2" $kind [expr {double($area) / $dbu / $dbu}]]
}

# Detailed route of the joined nets
set joined [changed_nets $block $pins_before]
foreach net $joined {
    if {[$net getNonDefaultRule] ne "NULL"} {
        error "overrange eco: trunk net [$net getName] was joined"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "overrange eco: [llength $joined] nets made or joined by the ECO, routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(ECO_REPORTS)/overrange_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    repair_antennas
    detailed_route {*}$route_args
}

# Trunk after routing
# The router may write trunk nets anew around the new wires, so the level's own script after
# detailed routing takes them back to the rule's width, as in the flow.
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
set ::all_args $route_args
source $::env(ECO_POST_ROUTE_TCL)

# Nets whose wires changed
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $wires_before $name] || [wire_text $net] ne [dict get $wires_before $name]} {
        lappend rerouted $name
    }
}
set trunk_rewritten [lmap name $trunk_nets {expr {$name in $rerouted ? $name : [continue]}}]
puts "overrange eco: [llength $rerouted] nets with new wires, [llength $trunk_rewritten] of [llength $trunk_nets] trunk nets among them [join $trunk_rewritten {, }]"

# Fill and supply
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
write_db $::env(ECO_OUT)/6_1_fill.odb
