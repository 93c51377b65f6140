# Deliberate damage for the flow check: a turned macro, a cut supply pin and a net without wires.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "POWER"} {
            $term disconnect
            break
        }
    }
    break
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getITermCount] >= 2} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
