source flow/setup.tcl
set_thread_count 4
set eco_dir $env(ECO_RESULTS_DIR)

# PATCHED NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $eco_dir/1_synth.v
link_design $design_name

# CELLS AND PORTS AS TCL LISTS
# The database of release 1.0 is edited in a session of its own, which can't load a second design, so the
# patched netlist goes over as one list a line: each cell with its master and the net on each pin, each port with
# its net.
set block [ord::get_db_block]
set out [open $eco_dir/7_0_netlist.tcl.new w]
set cells 0
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
    incr cells
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    puts $out [list port [$port getName] [$port getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
close $out
file rename -force $eco_dir/7_0_netlist.tcl.new $eco_dir/7_0_netlist.tcl
puts "eco: patched netlist of $cells cells and [llength [$block getBTerms]] ports written"
