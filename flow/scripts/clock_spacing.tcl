# Clock nets at double spacing
# Under the crosstalk check a clock net's neighbours slow its late edges and speed its early ones,
# and the difference past the point where launch and capture clocks part is lost to setup and hold.
# At release 2.0 the clock's coupling alone turned the lane's hold at its SRAM address pins from
# +0.13 ns to -0.06 ns, and the top's port registers' hold to -1.4 ns. Every clock net that has no
# rule of its own is routed at twice the minimum spacing, which halves its coupling to wires that
# run beside it on its own layer; the trunk keeps its rule of double width and spacing.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
    create_ndr -name clock_spacing -spacing {Metal2:TopMetal1 *2}
}

set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    assign_ndr -ndr clock_spacing -net [$net getName]
    incr spaced
}
if {$spaced == 0} {
    utl::error FLW 941 "clock spacing: no clock net found"
}
puts "Clock spacing: $spaced clock nets under clock_spacing"
