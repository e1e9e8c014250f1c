# The register behind ctl_cpl_ready moves from the north edge to the core's south-west corner, across the core
# from its pin
set block [ord::get_db_block]
set net [[$block findBTerm ctl_cpl_ready] getNet]
while 1 {
    set inst [[$net getFirstDriverTerm] getInst]
    if {[[$inst getMaster] isSequential]} break
    set net [[$inst findITerm A] getNet]
}
set core [$block getCoreArea]
$inst setLocation [$core xMin] [$core yMin]
