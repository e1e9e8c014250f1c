source flow/setup.tcl

# SLVT may make up at most a quarter of the instances. Fill, decap and tap cells carry no logic and are left out
# of the count; macros have no flavour.
read_db $results_dir/6_final.odb
if {[info exists env(CHECK_CASE)]} {
    source $env(CHECK_CASE)
}

set counts {L 0 R 0 SL 0}
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master isFiller] || [regexp {^(DECAP|TAPCELL|FILLER)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        puts "check_vt_share: FAIL, $name has no flavour"
        exit 1
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "check_vt_share: FAIL, no standard cells in the design"
    exit 1
}
foreach flavour {L R SL} {
    puts [format "check_vt_share: %-3s %7d  %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set passed [expr {$share <= 25.0}]
puts [format "check_vt_share: %s, SLVT %.1f%% of %d instances (at most 25%%), %d fill, decap and tap cells left out" \
    [expr {$passed ? "pass" : "FAIL"}] $share $total $physical]
exit [expr {!$passed}]
