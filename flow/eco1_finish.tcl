source flow/setup.tcl
source flow/eco.tcl
source flow/eco1_layout.tcl
source flow/scan.tcl
set_thread_count 4
set eco_dir $env(ECO_RESULTS_DIR)
set reports $eco_dir/reports
file mkdir $reports

read_db $eco_dir/7_2_route.odb
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

set all_fill_cells {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend all_fill_cells [regsub {_L$} $cell _$vt]
    }
}

# EXTRACTION AND TIMING ECO
# Every corner reads the extracted parasitics itself, as sign-off does
proc extract_corners {} {
    global rcx_rules eco_dir timing_corners
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/6_final.spef
    foreach corner $timing_corners {
        read_spef -corner $corner $eco_dir/6_final.spef
    }
}

# The cells of release 1.0, which keep their sites
set channel [open $eco_dir/7_1_held_cells.txt]
set held_cells [lmap name [split [string trim [read $channel]] \n] {
    expr {[[ord::get_db_block] findInst $name] eq "NULL" ? [continue] : $name}
}]
close $channel

# PATHS THROUGH THE CHANGE
# The timing rounds change only cells on a path through a cell that the ECO added: its logic cones back to the
# registers, ports and macros that feed it and forward to those that it reaches. Every other cell of 1.0 keeps its
# master and every other net of 1.0 takes no buffer, even where its own path is short of the margin.
set block [ord::get_db_block]
foreach name $held_cells {
    set is_held($name) 1
}

proc is_boundary {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![[$inst getMaster] isCore] || [regexp {^(DFF|SDF|ICG|fake)} $master]}]
}

set through {}
set waiting {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![info exists is_held([$inst getName])]
            && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
        lappend waiting [list $inst both]
    }
}
while {[llength $waiting]} {
    lassign [lindex $waiting end] inst direction
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $through [$inst getName] $direction]} continue
    dict set through [$inst getName] $direction 1
    if {[is_boundary $inst] && [info exists is_held([$inst getName])]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set output [$iterm isOutputSignal]
        if {$output && $direction ne "back"} {
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} {
                    lappend waiting [list [$load getInst] forward]
                }
            }
        } elseif {!$output && $direction ne "forward"} {
            set driver [$net getFirstDriverTerm]
            if {$driver ne "NULL" && ![$net getBTermCount]} {
                lappend waiting [list [$driver getInst] back]
            }
        }
    }
}
set outside [lmap name $held_cells { expr {[dict exists $through $name] ? [continue] : $name} }]

# A net is on such a path where a cell of the forward cones drives it or a cell of the backward cones loads it.
# The others take no buffer.
set outside_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set inside 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $through $name]} continue
        set wanted [expr {[$iterm isOutputSignal] ? "forward" : "back"}]
        if {[dict exists $through $name $wanted] || [dict exists $through $name both]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend outside_nets $net
    }
}
puts "eco: [dict size $through] cells on paths through the ECO's cells, [llength $outside] cells and\
    [llength $outside_nets] nets of 1.0 off them"

extract_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_2_route_limits.rpt
for {set round 1} {$round <= 5} {incr round} {
    if {![timing_round $round $held_cells $outside $outside_nets $all_fill_cells $reports/6_final_eco_drc.rpt]} break
    extract_corners
}

# TIMING
foreach corner $timing_corners {
    report_checks -path_delay max -scene $corner -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} > $reports/6_final_setup_$corner.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} > $reports/6_final_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt

# LAYOUT CHECKS
check_placement -verbose
drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINAL DATABASE AND NETLIST
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $all_fill_cells $tap_cell] $eco_dir/6_final.v
write_scan_chains 16 $eco_dir/scan_chains.txt
