# LAYOUT STEPS OF THE ECO
# The cells of release 1.0 keep their sites: a cell whose place is as before and whose master is no wider than
# before is held while the others are legalized, and only nets of cells that are new, moved or wider lose their
# wires. places is a dictionary of cell_places (flow/eco.tcl) taken before the changes.
proc legalize_changes {places} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
        lassign [dict get $places $name] x y master
        if {[list {*}[$inst getLocation]] eq [list $x $y]
                && [[$inst getMaster] getWidth] <= [[$db findMaster $master] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Names of the nets on cells that are new, moved or wider than in places
proc changed_cell_nets {places} {
    set db [ord::get_db]
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isCore]} continue
        set name [$inst getName]
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y master
            if {[list {*}[$inst getLocation]] eq [list $x $y]
                && [[$inst getMaster] getWidth] <= [[$db findMaster $master] getWidth]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Detailed route of the nets without wires. Where the router ends with violations, the nets in them lose their
# wires and are routed again, at most three times.
proc route_until_clean {drc_report} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 4} {incr pass} {
        detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
            -verbose 1
        set channel [open $drc_report]
        set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
        close $channel
        if {![llength $nets] || $pass == 4} {
            return [llength $nets]
        }
        puts "eco: route pass $pass leaves violations on [llength $nets] nets, which are routed again"
        foreach entry $nets {
            set net [$block findNet [string range $entry 4 end]]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}

# TIMING ROUND
# The timing ECO of flow/eco.tcl, with the cells of 1.0 (held_cells) kept on their sites: a first repair only
# changes flavours, which keeps every footprint, of cells on paths through the ECO (cells and nets of 1.0 off them,
# outside and outside_nets, stay as they are), and the second sizes and buffers with the cells of 1.0 untouched.
# Neither moves cells. Setup is repaired to setup_margin on the router's timer, which read 8 ps less than
# sign-off on release 1.0.
set setup_margin 10
proc timing_round {round held_cells outside outside_nets fill_cells drc_report} {
    global setup_margin
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts "eco: round $round starts at setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup >= $setup_margin && $hold >= 0} {
        return 0
    }

    set places [cell_places]
    remove_fillers
    global_route -start_incremental

    set fixed [get_cells $outside]
    set_dont_touch $fixed
    foreach net $outside_nets {
        $net setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap

    # The sizing repair legalizes around each cell that it sizes up, which can shift a neighbour by a site, so
    # the cells of 1.0 are locked in place as well as kept from sizing
    set block [ord::get_db_block]
    set locked {}
    foreach name $held_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set held [get_cells $held_cells]
    set_dont_touch $held
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -sequence {size buffer swap}
    repair_timing -hold -hold_margin 5
    unset_dont_touch $held
    unset_dont_touch $fixed
    foreach net $outside_nets {
        $net setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    legalize_changes $places

    set nets [changed_cell_nets $places]
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round routes [llength $nets] nets again"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    route_until_clean $drc_report
    return 1
}
