# ============================================================================
# pin_wrong_edge.tcl    Moves cls_tvalid from the east to the west edge
# ============================================================================

set bterm [$block findBTerm cls_tvalid]
foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set height [$pin_box getDY]
        set y [$pin_box yMin]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + 1000}] [expr {$y + $height}]
$bpin setPlacementStatus PLACED
