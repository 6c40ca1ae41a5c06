# Wire estimates by corner
# The platform's wire estimates are nominal at every corner, while sign-off extracts the slow
# corner at 1.12 times the nominal capacitance and the fast corner at 0.88 times. Long nets with
# small drivers then read up to 0.5 ns slower at sign-off than the repair had seen, so each corner
# gets the platform's estimates scaled the same way before any repair.
set corner_scales {slow 1.12 fast 0.88}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set scaled 0
foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} continue
    if {[lsearch -exact $arguments -capacitance] < 0} continue
    foreach {corner scale} $corner_scales {
        set corner_arguments {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set option [lindex $arguments $index]
            if {$option in {-signal -clock}} {
                lappend corner_arguments $option
                continue
            }
            set value [lindex $arguments [incr index]]
            if {$option eq "-capacitance"} {
                set value [expr {$value * $scale}]
            }
            lappend corner_arguments $option $value
        }
        $command -corner $corner {*}$corner_arguments
    }
    incr scaled
}
if {$scaled == 0} {
    error "corner_rc: no wire estimates with a capacitance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "Wire estimates: $scaled platform settings scaled to [join [dict keys $corner_scales] { and }]"
