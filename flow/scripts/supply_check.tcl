# Supply connectivity after the grid
# A supply shape or pin that the grid does not reach stops the flow here.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected] > 0} {
    error "supply pins left unconnected: [lrange $unconnected 0 9]"
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
