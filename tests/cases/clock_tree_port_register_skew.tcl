# The register behind ctl_cpl_ready gets eight buffers in front of its clock pin, well behind the tree's mean, and
# the one behind cache_inv_valid is clocked straight from the clk port's net, well ahead of it
set block [ord::get_db_block]
proc output_register {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        set inst [[$net getFirstDriverTerm] getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set late [output_register $block ctl_cpl_ready]
set clock_pin [sta::db_to_sta_pin [$late findITerm CLK]]
for {set step 0} {$step < 8} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -buffer_name late_clock_buffer \
        -net_name late_clock_net
}

set early [output_register $block cache_inv_valid]
set clock_term [$early findITerm CLK]
$clock_term disconnect
$clock_term connect [[$block findBTerm clk] getNet]
