# The first flop of the reg_clk chain and a flop of chain 0 trade clocks, so both chains mix clk and reg_clk
set block [ord::get_db_block]
proc first_flop {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]]} {
                return $inst
            }
            set net [[$inst findITerm Y] getNet]
        }
    }
}
set register_flop [first_flop $block {scan_in[15]}]
set core_flop [first_flop $block {scan_in[0]}]
set register_clock [[$register_flop findITerm CLK] getNet]
set core_clock [[$core_flop findITerm CLK] getNet]
[$register_flop findITerm CLK] connect $core_clock
[$core_flop findITerm CLK] connect $register_clock
