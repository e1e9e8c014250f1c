source flow/setup.tcl
source scripts/port_registers.tcl

# The two trees start at their own ports and meet on single-cycle paths, so their mean arrivals at the registers
# must stay within 20 ps of each other at every corner. Insertion and skew of each tree are reported beside it.
# CLOCK_STAGE=route measures the routed database before the final stage's root correction.
set stage final
if {[info exists env(CLOCK_STAGE)]} {
    set stage $env(CLOCK_STAGE)
}
set databases {route 5_route final 6_final}
if {![dict exists $databases $stage]} {
    error "check_clock_tree: no stage $stage"
}
read_db $results_dir/[dict get $databases $stage].odb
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
set spef $results_dir/reports/check_clock_tree[expr {$stage eq "final" ? "" : "_$stage"}].spef
write_spef $spef
foreach corner $timing_corners {
    read_spef -corner $corner $spef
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
    dict set means $corner clk $core
    dict set means $corner reg_clk $register
}

# PORT REGISTERS
# The clock reaches each port register within 5% of the clk period of its own clock's mean arrival, at every
# corner. A register's arrival is taken midway between early and late, as the mean is.
set limit [expr {0.05 * [get_property [get_clocks clk] period]}]

# Rising-edge registers of each clock
set sinks {}
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict lappend sinks [[sta::sta_to_db_inst [$pin instance]] getName] [list [get_name $clock] $pin]
    }
}

# Port registers of the ctl_ and cache_ pins
set registers {}
set port_count 0
foreach entry [port_registers [ord::get_db_block]] {
    incr port_count
    foreach inst [lindex $entry 1] {
        dict set registers [$inst getName] 1
    }
}

# A register that no clock reaches on a rising edge has no arrival to judge, and fails
set clock_pins {}
set unmeasured {}
foreach name [dict keys $registers] {
    if {![dict exists $sinks $name]} {
        lappend unmeasured "$name on no rising clock edge"
    } elseif {[llength [dict get $sinks $name]] > 1} {
        lappend unmeasured "$name on [lmap sink [dict get $sinks $name] { lindex $sink 0 }]"
    } else {
        dict set clock_pins $name [lindex [dict get $sinks $name] 0]
    }
}

# Offsets from the mean
foreach corner $timing_corners {
    set offsets {}
    set faults $unmeasured
    set clock_counts {}
    dict for {name sink} $clock_pins {
        lassign $sink clock pin
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            lappend faults "$name has no arrival of $clock"
            continue
        }
        if {![dict exists $means $corner $clock]} {
            dict set means $corner $clock [mean_clock_arrival $clock $corner]
        }
        set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        lappend offsets [list [expr {($early + $late) / 2 - $rise - [dict get $means $corner $clock]}] $name]
        dict incr clock_counts $clock
    }

    if {![dict size $registers]} {
        puts [format "check_clock_tree: FAIL %-5s port registers none found on %d ctl_ and cache_ pins" $corner $port_count]
        incr failures
        continue
    }
    set offsets [lsort -real -index 0 $offsets]
    set beyond [llength [lmap offset $offsets { if {abs([lindex $offset 0]) <= $limit} continue; set offset }]]
    set passed [expr {[llength $offsets] && !$beyond && ![llength $faults]}]
    set counts [join [lmap {clock count} $clock_counts { string cat "$count on $clock" }] ", "]
    if {[llength $offsets]} {
        lassign [lindex $offsets 0] earliest earliest_name
        lassign [lindex $offsets end] latest latest_name
        set spread [format "earliest %+.1f ps at %s, latest %+.1f ps at %s" $earliest $earliest_name $latest $latest_name]
    } else {
        set spread "no arrival measured"
    }
    puts [format "check_clock_tree: %s %-5s port registers %d (%s), from their clock's mean %s, %d beyond %g ps%s" \
        [expr {$passed ? "pass" : "FAIL"}] $corner [dict size $registers] $counts $spread $beyond $limit \
        [expr {[llength $faults] ? ", [llength $faults] unmeasured [lrange $faults 0 4]" : ""}]]
    if {!$passed} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
