# The SE pin of the first scan flop is taken off its scan_en net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
    }
}
