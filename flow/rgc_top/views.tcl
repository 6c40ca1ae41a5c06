# Timing view and parasitics of the routed top at one corner
# One corner is loaded per session: with several, every view would take the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# Constraints without the port driver
set top_views 1
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The rules hold one typical model. The slow view takes its capacitance 12% up and the fast view 12%
# down, as the sign-off timing does, by the unit that the file gives. The lanes are timed by their
# own views, so their parasitics stay in the lane's hand-off.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
set raw $views/rgc_top_$corner.raw.spef
write_spef $raw
set spef $views/rgc_top_$corner.spef
set in [open $raw]
set out [open $spef w]
set scaled 0
while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $::env(VIEW_CAP_SCALE) PF"
        set scaled 1
    }
    puts $out $line
}
close $in
close $out
file delete $raw
if {!$scaled} {
    error "top views: no *C_UNIT 1 PF line in the extracted SPEF"
}
read_spef $spef

# Clock insertion delay at the top's own registers
report_clock_latency -clocks clk -digits 3
report_clock_skew -clock clk -digits 3

# Timing view
# Source latency is zero here: the integrator's tree gives the clock ports their arrival.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rgc_top_$corner -cell_name rgc_top $views/rgc_top_$corner.lib
puts "top views: $views/rgc_top_$corner.lib and .spef written"
