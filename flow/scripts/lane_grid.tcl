# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and TopMetal1 straps
# The straps are the partition's supply pins. VDD centres lie at LANE_STRAP_OFFSET plus whole
# pitches from the west die edge and VSS half a pitch later, so that a mirrored copy has its
# straps at the same places and the top's TopMetal2 straps can lie over both.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set strap_width $::env(LANE_STRAP_WIDTH)
set strap_pitch $::env(LANE_STRAP_PITCH)
set strap_offset [expr {$::env(LANE_STRAP_OFFSET) - $core_x}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset \
    -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 crosses the SRAMs' upright Metal4 supply pins. Their VDD pins stop 47 um above the
# bottom edge and VDDARRAY takes the rest, so the pitch is kept well under both lengths.
define_pdn_grid -name sram -macro -cells $::env(LANE_SRAM) -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 14.0 -spacing 4.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
