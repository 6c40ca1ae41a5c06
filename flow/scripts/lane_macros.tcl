# SRAM rows of the lane
# Two rows of two along the north edge, both with pins facing south: tap 0 in the near row facing
# the main logic, tap 1 in the far row facing the strip. The strip reaches the main logic through
# the gap between the near-row SRAMs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_SRAM)} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 4} {
    error "lane macros: [llength $srams] instances of $::env(LANE_SRAM), 4 expected"
}

# Sorted names give tap 0 even and odd, then tap 1 even and odd.
set srams [lmap item [lsort -index 0 $srams] {lindex $item 1}]
set master [[lindex $srams 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# Rows snap to the site and row grid of the core.
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
proc snap_down {value origin step} {
    expr {$origin + (($value - $origin) / $step) * $step}
}

set west [$core xMin]
set east [snap_down [expr {[$core xMax] - $width}] [$core xMin] $site_width]
set far [snap_down [expr {[$core yMax] - $height}] [$core yMin] $row_height]
set strip [expr {round($::env(LANE_STRIP_UM) * $dbu)}]
set near [snap_down [expr {$far - $strip - $height}] [$core yMin] $row_height]

set places [list \
    [list $west $near] [list $east $near] \
    [list $west $far] [list $east $far]]

foreach inst $srams place $places {
    $inst setOrient R0
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    puts [format "lane macros: %s at (%.2f, %.2f) R0" [$inst getName] \
        [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}
