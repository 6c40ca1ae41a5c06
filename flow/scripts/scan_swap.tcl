# Scan flops in place of plain ones
# SCAN_FLOP_MAP pairs each plain flop with its scan twin. The masters differ in their pins, so each
# flop is made again under its own name with the same nets, and its scan enable joins SCAN_ENABLE_PORT.
set block [ord::get_db_block]
set swap [dict create {*}$::env(SCAN_FLOP_MAP)]
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $swap [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set name [$inst getName]
    set scan [[ord::get_db] findMaster [dict get $swap [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
}
puts "scan swap: [llength $flops] flops replaced"
