# Clock trunk: twice minimum width and spacing from the clk port to every lane's clock pin

# The trunk is long and runs hot, so every net on the way from the south-west corner to a lane
# is routed under a rule of double width. Its spacing is four times the minimum: the trunk climbs
# the west margin beside the register port's buses, which switch on their own clock, and at twice
# the minimum the port's net and the first three levels coupled 35 to 72 fF each to them, which
# under the crosstalk check put 1.0 ns between the early and late arrival at the tree's middle.
# The nets are found by walking back from each lane's clk pin through the tree's buffers to the port.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {Metal2:TopMetal2 *2} -spacing {Metal2:TopMetal2 *4}
}

set trunk {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rgc_lane"} continue
    set net [[$inst findITerm clk] getNet]
    set hops 0
    while {$net ne "NULL"} {
        if {$net ni $trunk} {
            lappend trunk $net
        }
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [incr hops] > 64} {
            utl::error FLW 921 "clock trunk to [$inst getName] has no way back to the clk port"
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
}

foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunk: [llength $trunk] nets under clock_trunk, [join [lmap net $trunk {$net getName}] {, }]"

source $::env(PROJECT_DIR)/flow/scripts/post_cts.tcl
