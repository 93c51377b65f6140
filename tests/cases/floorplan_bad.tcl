# LANE 0 SRAM FACING AWAY, RECORD PIN ON THE EAST EDGE
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {gen_lane\\?\[0\\?\].*gen_engine\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MX" ? "R0" : "MX"}]
    }
}
set pin [lindex [[$block findBTerm rec_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal3] \
    [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 200}]
