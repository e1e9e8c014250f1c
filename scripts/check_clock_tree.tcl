source flow/setup.tcl

# The two trees start at their own ports and meet on single-cycle paths, so their mean arrivals at the registers
# must stay within 20 ps of each other at every corner. Insertion and skew of each tree are reported beside it.
read_db $results_dir/6_final.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/reports/check_clock_tree.spef
foreach corner $timing_corners {
    read_spef -corner $corner $results_dir/reports/check_clock_tree.spef
}
if {[info exists env(CHECK_CASE)]} {
    source $env(CHECK_CASE)
}

set failures 0
foreach corner $timing_corners {
    report_clock_latency -clock {clk reg_clk} -scenes $corner
    report_clock_skew -clock {clk reg_clk} -scenes $corner
    set core [mean_clock_arrival clk $corner]
    set register [mean_clock_arrival reg_clk $corner]
    set gap [expr {$core - $register}]
    set passed [expr {abs($gap) <= 20.0}]
    puts [format "check_clock_tree: %s %-5s mean arrival clk %.1f ps, reg_clk %.1f ps, apart %.1f ps (at most 20)" \
        [expr {$passed ? "pass" : "FAIL"}] $corner $core $register $gap]
    if {!$passed} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
