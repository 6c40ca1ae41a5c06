# Clock tree's upper levels at double spacing
# Under the crosstalk check a clock net's neighbours slow its late edges and speed its early ones,
# and the difference past the point where launch and capture clocks part is lost to setup and hold.
# At release 2.0 the clock's coupling alone turned the lane's hold at its SRAM address pins from
# +0.13 ns to -0.06 ns, and the top's port registers' hold to -1.4 ns. Every clock net that drives
# only the tree's buffers, inverters and clock gates, and has no rule of its own, is routed at twice
# the minimum spacing, which halves its coupling to wires that run beside it on its own layer; the
# trunk keeps its rule. The leaf nets into the registers stay at the default spacing: under the
# rule the router took one lane leaf net from 827 to 1,254 um and its clock slew over the limit.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
    create_ndr -name clock_spacing -spacing {Metal2:TopMetal1 *2}
}

set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [string map {\\ {}} [get_full_name $pin]] 1
}
if {![dict size $register_clocks]} {
    utl::error FLW 942 "clock spacing: no register clock pin found"
}

set spaced 0
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[dict exists $register_clocks $name]
            || ([$iterm isInputSignal] && [[$inst getMaster] isBlock])} {
            set leaf 1
        }
    }
    if {$leaf} {
        incr leaves
        continue
    }
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
}
if {$spaced == 0} {
    utl::error FLW 941 "clock spacing: no upper clock net found"
}
puts "Clock spacing: $spaced upper clock nets under clock_spacing, $leaves leaf nets at the default spacing"
