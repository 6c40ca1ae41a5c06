# Rows: cut at the macros, and gone where a placement blockage covers them whole

cut_rows

set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "Rows: removed $removed rows under placement blockages, [llength [$block getRows]] left"
