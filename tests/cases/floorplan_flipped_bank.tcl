# FS0 turned back to R0 puts its pins on the west side, away from the dispatch channel
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|[./])FS0$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
