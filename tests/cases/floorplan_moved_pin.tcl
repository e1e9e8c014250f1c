# ctl_tr_valid moved 2 um along the north edge, still on its edge and layer
set bterm [[ord::get_db_block] findBTerm ctl_tr_valid]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
}
lassign $corners left bottom right top
set shift [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top
$bpin setPlacementStatus FIRM
