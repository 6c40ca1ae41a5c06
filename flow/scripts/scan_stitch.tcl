# Scan chains stitched by location
# The flops are cut into SCAN_CHAINS slices of equal count from west to east. Each chain runs
# north through the west half of its slice and back south through the east half, row band by
# row band, so that both of its ends lie near the ports on the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOP_MAP)]]
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan stitch: $count flops for $chains chains"
}

# Flops of one half slice, snaking along row bands, north or south.
proc snake {flops band north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $band}]
        lappend keyed [list [expr {$north ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Net on an instance pin, made if the pin has none.
proc pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Net on a port, made if the port has none.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# An output port moves to the chain's last net. The tie cell that held it constant goes.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set iterms [$old getITerms]
        if {[llength $iterms] == 1 && [llength [$old getBTerms]] == 0} {
            set inst [[lindex $iterms 0] getInst]
            set inputs [lmap mterm [[$inst getMaster] getMTerms] {
                expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}
            }]
            if {[llength $inputs] == 0} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $ordered $first $last]
    set middle [expr {[llength $slice] / 2}]
    set order [concat \
        [snake [lrange $slice 0 [expr {$middle - 1}]] $band 1] \
        [snake [lrange $slice $middle end] $band 0]]

    # A synchronizer's first stage must not end a chain: the last flop that is none takes the end.
    if {[info exists ::env(SCAN_END_AVOID)] && $::env(SCAN_END_AVOID) ne ""} {
        set k [expr {[llength $order] - 1}]
        while {$k > 0 && [string match $::env(SCAN_END_AVOID) [[lindex $order $k] getName]]} {
            incr k -1
        }
        set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    }

    set net [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [pin_net $block [$inst findITerm Q]]
    }
    drive_port $block "$::env(SCAN_OUT_PORT)\[$chain\]" $net
    lappend lengths [llength $order]
}
puts "scan stitch: $chains chains of [join $lengths {, }] flops"
