# Every LVT and RVT cell that has an SLVT twin is swapped for it, which puts SLVT far over a quarter of the
# instances
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] && [$db findMaster $twin] ne "NULL"} {
        $inst swapMaster [$db findMaster $twin]
    }
}
