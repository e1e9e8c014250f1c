source flow/setup.tcl
source flow/eco.tcl
source flow/eco1_layout.tcl
source flow/scan.tcl
source flow/eco1_compare.tcl
set_thread_count 4
set eco_dir $env(ECO_RESULTS_DIR)
set reports $eco_dir/reports
file mkdir $reports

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
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# COMPARE POINTS
set started [clock seconds]
set old_outputs [load_block old $block]
number_old_nets
index_old_values
set new_outputs [load_netlist_file new $eco_dir/7_0_netlist.tcl]
set old_points [compare_points old $old_outputs]
set new_points [compare_points new $new_outputs]

set changed {}
set added_registers {}
dict for {point net} $new_points {
    if {![dict exists $old_points $point]} {
        if {[lindex $point 0] ne "register"} {
            error "eco: [lindex $point 0] [lrange $point 1 end] of the patched netlist is not in the database"
        }
        lappend added_registers [lindex $point 1]
        continue
    }
    set old_net [dict get $old_points $point]
    if {[point_differs $net $old_net]} {
        set differs [expr {[number_value [net_number new $net]] != [number_value [net_number old $old_net]]}]
        lappend changed [list $point [expr {$differs ? "differs" : "unproved"}]]
    }
}
set removed_registers [lmap point [dict keys $old_points] {
    expr {[lindex $point 0] eq "register" && ![dict exists $new_points $point] ? [lindex $point 1] : [continue]}
}]
puts "eco: [llength $changed] of [dict size $new_points] compare points changed, [llength $added_registers] registers\
    added, [llength $removed_registers] removed, compared in [expr {[clock seconds] - $started}] s"
if {[llength $removed_registers]} {
    error "eco: registers removed by the patch, such as [lrange $removed_registers 0 4], are not handled"
}

# Registers by name without the type, in each netlist
foreach cell [array names old_master] {
    if {[cell_class $old_master($cell)] eq "register"} {
        set old_register([register_name $cell]) $cell
    }
}
foreach cell [array names new_master] {
    if {[cell_class $new_master($cell)] eq "register"} {
        set new_register([register_name $cell]) $cell
    }
}

# CLOCK ROOTS
# The port or clock gate behind a register's clock pin, through the tree's buffers and inverters
proc old_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        if {[$net getBTermCount]} {
            return "port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set cell [$driver getInst]
        switch -- [cell_class [[$cell getMaster] getName]] {
            buffer - inverter {
                set net [[$cell findITerm A] getNet]
            }
            clock_gate {
                return "gate [$cell getName]"
            }
            default {
                return "cell [$cell getName]"
            }
        }
    }
}

proc new_clock_root {cell} {
    global new_pins new_driver new_master
    set net [dict get $new_pins($cell) CLK]
    while 1 {
        if {![info exists new_driver($net)]} {
            return "undriven $net"
        }
        lassign $new_driver($net) driver
        if {$driver eq "port"} {
            return "port [lindex $new_driver($net) 1]"
        }
        switch -- [cell_class $new_master($driver)] {
            buffer - inverter {
                set net [dict get $new_pins($driver) A]
            }
            clock_gate {
                return "gate $driver"
            }
            default {
                return "cell $driver"
            }
        }
    }
}

# Every register keeps the clock root that the patched netlist gives it, and clock gates keep their clocks
set registers_by_root {}
foreach name [array names old_register] {
    set inst [$block findInst $old_register($name)]
    set root [old_clock_root $inst]
    dict lappend registers_by_root $root $inst
    if {[info exists new_register($name)] && [new_clock_root $new_register($name)] ne $root} {
        error "eco: register $name moves from clock $root to [new_clock_root $new_register($name)]"
    }
}

# CHANGE SET
set out [open $reports/7_1_changes.rpt w]
puts $out "changed compare points by unit (differs: seen in simulation; unproved: taken as changed)"
set counts {}
foreach entry $changed {
    lassign $entry point status
    dict incr counts [list [point_unit $point] [lindex $point 0] $status]
}
foreach key [lsort [dict keys $counts]] {
    puts $out [format "  %-28s %-9s %-9s %6d" {*}$key [dict get $counts $key]]
}
puts $out "added registers"
foreach name $added_registers {
    puts $out "  $name"
}
puts $out "changed compare points"
foreach entry $changed {
    puts $out "  [lindex $entry 1] [lindex $entry 0]"
}
close $out

# EDITS
# The router follows every net that the edits touch from here on
set before [cell_places]
remove_fillers
global_route -start_incremental

set new_cells {}
set touched {}
set cell_count 0
set net_count 0

proc unit_of {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        return "$unit."
    }
    return ""
}

proc new_net {unit} {
    global block net_count
    return [odb::dbNet_create $block ${unit}eco1_net_[incr net_count]]
}

# New logic takes the default flavour
proc new_cell {master unit} {
    global block db new_cells cell_count
    set name [regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_L]
    set found [$db findMaster $name]
    if {$found eq "NULL"} {
        error "eco: no master $name"
    }
    set inst [odb::dbInst_create $block $found ${unit}eco1_[incr cell_count]]
    lappend new_cells $inst
    return $inst
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# NEW REGISTERS
# Scan flops of the patched registers' drive, taking their names. Their outputs stand for the registers' leaves
# from here on.
foreach name $added_registers {
    set cell $new_register($name)
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_} $new_master($cell) -> drive]} {
        error "eco: new register $cell is a $new_master($cell), which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $cell]
    lappend new_cells $inst
    set output [new_net [unit_of $cell]]
    connect $inst QN $output
    set built([cone_number "register $name QN"]) $output
    set added_inst($name) $inst
}

# LOGIC
# A net of the patched netlist is found in the database, or built there. An old gate whose output reaches one pin
# alone is reused for the same function with its inputs rewired, which keeps the enables of wide registers: only
# their shared select is built anew. Other logic is copied gate by gate.
proc old_root {net} {
    global old_driver old_master old_pins
    while {[info exists old_driver($net)]} {
        lassign $old_driver($net) cell
        if {$cell eq "port" || [cell_class $old_master($cell)] ne "buffer"} break
        set net [dict get $old_pins($cell) A]
    }
    return $net
}

# The nets from an old gate's output to its one load, through buffers that drive nothing else, or nothing when
# the output reaches more than one pin or a port
proc sole_path {net} {
    global block
    set path {}
    while 1 {
        set db_net [$block findNet $net]
        if {$db_net eq "NULL" || [$db_net getBTermCount]} {
            return {}
        }
        lappend path $net
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return {}
        }
        set load [lindex $loads 0]
        if {[cell_class [[[$load getInst] getMaster] getName]] ne "buffer"} {
            return $path
        }
        set net [[[[$load getInst] findITerm Y] getNet] getName]
    }
}

proc realize {net hint} {
    global built old_net_of old_number new_driver new_master old_driver old_master old_pins master_outputs
    global block reused cone_keys
    set number [net_number new $net]
    if {$hint ne "" && [info exists old_number($hint)] && $old_number($hint) == $number} {
        return [$block findNet $hint]
    }
    if {[info exists built($number)]} {
        return $built($number)
    }
    set unit [unit_of [expr {[info exists new_driver($net)] ? [lindex $new_driver($net) 0] : $net}]]
    if {[info exists ::unit_override($net)]} {
        set unit $::unit_override($net)
    }
    if {[regexp {^constant ([01])$} $cone_keys($number) -> value]} {
        set tie [new_cell [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] $unit]
        set output [new_net $unit]
        connect $tie [expr {$value ? "H" : "L"}] $output
        return $output
    }
    if {[info exists old_net_of($number)]} {
        return [$block findNet $old_net_of($number)]
    }
    set inverse [inverted_number $number]
    if {[info exists old_net_of($inverse)] || [info exists built($inverse)]} {
        set input [expr {[info exists built($inverse)] ? $built($inverse) : [$block findNet $old_net_of($inverse)]}]
        set inverter [new_cell INVx1_ASAP7_75t_L $unit]
        set output [new_net $unit]
        connect $inverter A $input
        connect $inverter Y $output
        set built($number) $output
        return $output
    }

    lassign $new_driver($net) cell pin
    if {$cell eq "port"} {
        error "eco: input port $pin has no net in the database"
    }
    set master $new_master($cell)
    set class [cell_class $master]
    if {$class ni {logic buffer inverter}} {
        error "eco: $class $cell of the patched netlist is not in the database"
    }
    if {$class eq "buffer"} {
        set output [realize [dict get [cell_inputs new $cell] A] $hint]
        set built($number) $output
        return $output
    }

    # The old gate behind the hint, if it serves this pin alone and has the same function. Its output nets take
    # the new function, so they no longer stand for the old one.
    set path [expr {$hint eq "" ? {} : [sole_path [old_root $hint]]}]
    if {[llength $path] && [lindex $path end] eq $hint && [llength $master_outputs($master)] == 1} {
        lassign $old_driver([lindex $path 0]) old_cell old_pin
        if {$old_cell ne "port" && [cell_function $old_master($old_cell)] eq [cell_function $master]
                && $old_pin eq $pin} {
            foreach entry $path {
                if {[info exists old_net_of($old_number($entry))] && $old_net_of($old_number($entry)) eq $entry} {
                    unset old_net_of($old_number($entry))
                }
                set old_number($entry) $number
            }
            set inst [$block findInst $old_cell]
            set old_inputs [cell_inputs old $old_cell]
            dict for {input input_net} [cell_inputs new $cell] {
                connect $inst $input [realize $input_net [dict get $old_inputs $input]]
            }
            lappend reused $old_cell
            set output [$block findNet $hint]
            set built($number) $output
            return $output
        }
    }

    set inst [new_cell $master $unit]
    dict for {input input_net} [cell_inputs new $cell] {
        connect $inst $input [realize $input_net ""]
    }
    set output [new_net $unit]
    connect $inst $pin $output
    set built($number) $output
    return $output
}

# UNITS THAT THE PATCH CHANGES
# Compare points of these units take the patched cone. A unit whose RTL the patch leaves as it is keeps every gate
# of 1.0, and only those of its inputs that the patch changes are rebuilt.
proc unit_name {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

set channel [open eco/rtl.patch]
set patch_text [read $channel]
close $channel
set patch_units {}
foreach {- module} [regexp -all -line -inline {^\+\+\+ b/rtl/(\w+)\.sv} $patch_text] {
    if {$module eq $design_name} {
        lappend patch_units top
    } elseif {[llength [lsearch -glob [array names old_master] u_$module.*]]} {
        lappend patch_units u_$module
    } else {
        error "eco: the patch changes $module, which has no instance u_$module in the database"
    }
}
set copied_points {}
set signal_points {}
foreach entry $changed {
    if {[point_unit [lindex $entry 0]] in $patch_units} {
        lappend copied_points $entry
    } else {
        lappend signal_points $entry
    }
}
puts "eco: units that the patch changes: $patch_units"
puts "eco: [llength $copied_points] changed compare points in them, [llength $signal_points] in other units"

# CHANGED INPUTS OF OTHER UNITS
# In the patched netlist, a net of such a unit whose function the database lacks, and whose inputs the database
# holds or that come from another unit with a function the database lacks, is where a changed input enters the
# unit. Its value with those inputs held at 0 or 1 is found on a net of the database: the unit's loads of that net
# take the patched net instead. The gate that builds it belongs to the unit that sends the changed input.
proc old_available {number} {
    global old_net_of cone_keys
    if {[string match constant* $cone_keys($number)]} {
        return 1
    }
    return [expr {[info exists old_net_of($number)] || [info exists old_net_of([inverted_number $number])]}]
}

# "held" for a net the database holds, "source UNIT" for a changed input from UNIT, "inside" for a changed net of
# the unit. Entry nets go to the list entries.
proc entry_walk {net unit} {
    global new_driver new_master entry_state entries
    if {[info exists entry_state($net)]} {
        return $entry_state($net)
    }
    set number [net_number new $net]
    if {[old_available $number]} {
        return [set entry_state($net) held]
    }
    lassign $new_driver($net) cell pin
    if {$cell eq "port"} {
        error "eco: input port $pin has no net in the database"
    }
    set class [cell_class $new_master($cell)]
    if {$class eq "register" || [unit_name $cell] ne $unit} {
        return [set entry_state($net) [list source [unit_name $cell]]]
    }
    if {$class in {buffer inverter}} {
        return [set entry_state($net) [entry_walk [dict get [cell_inputs new $cell] A] $unit]]
    }
    set inside 0
    set sources {}
    dict for {input input_net} [cell_inputs new $cell] {
        set state [entry_walk $input_net $unit]
        switch -- [lindex $state 0] {
            inside { set inside 1 }
            source { lappend sources $input [lindex $state 1] }
        }
    }
    if {!$inside && [llength $sources]} {
        lappend entries [list $net $unit $sources]
    }
    return [set entry_state($net) inside]
}

set entries {}
foreach entry $signal_points {
    set point [lindex $entry 0]
    entry_walk [dict get $new_points $point] [point_unit $point]
}

# Database nets by number, and the unit of a database cell: its own name, or its output net's, through buffers
foreach net [array names old_number] {
    lappend old_nets_of($old_number($net)) $net
}

proc old_cell_unit {inst} {
    set unit [unit_name [$inst getName]]
    if {$unit ne "top"} {
        return $unit
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [unit_name [[$iterm getNet] getName]]
        }
    }
    return top
}

set entry_count 0
set rewired_pins 0
foreach entry $entries {
    lassign $entry net unit sources
    lassign $new_driver($net) cell pin
    set master $new_master($cell)
    set inputs {}
    dict for {input input_net} [cell_inputs new $cell] {
        dict set inputs $input [number_value [net_number new $input_net]]
    }

    # The first assignment of the changed inputs that gives a value the database holds
    set source_pins [dict keys $sources]
    set found ""
    for {set code 0} {$code < (1 << [llength $source_pins])} {incr code} {
        set held $inputs
        set index 0
        foreach input $source_pins {
            dict set held $input [expr {($code >> $index) & 1 ? $simulation_mask : 0}]
            incr index
        }
        set value [evaluate $master $pin $held $simulation_mask]
        if {$value == 0 || $value == $simulation_mask || ![dict exists $old_numbers_by_value [value_key $value]]} continue
        foreach candidate [dict get $old_numbers_by_value [value_key $value]] {
            if {[info exists old_nets_of($candidate)]} {
                set found [list $candidate [expr {[number_value $candidate] != $value}]]
                break
            }
        }
        if {$found ne ""} break
    }
    if {$found eq ""} {
        error "eco: the changed input $net of $unit has no counterpart in the database"
    }
    lassign $found old phase

    # The unit's loads of the old net and of its complement take the new one
    set sender [lindex [dict values $sources] 0]
    set sender [expr {$sender eq "top" ? "" : "$sender."}]
    set unit_override($net) $sender
    set replacement [realize $net ""]
    set inverse ""
    foreach number [list $old [inverted_number $old]] polarity [list $phase [expr {!$phase}]] {
        if {![info exists old_nets_of($number)]} continue
        foreach name $old_nets_of($number) {
            set db_net [$block findNet $name]
            if {$db_net eq "NULL"} continue
            foreach iterm [$db_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set load_pin [[$iterm getMTerm] getName]
                if {$load_pin in {SI SE CLK} || [lsearch -exact $new_cells $inst] >= 0} continue
                if {[cell_class [[$inst getMaster] getName]] in {buffer inverter}} continue
                if {[old_cell_unit $inst] ne $unit} continue
                if {$polarity} {
                    if {$inverse eq ""} {
                        set inverter [new_cell INVx1_ASAP7_75t_L $sender]
                        set inverse [new_net $sender]
                        connect $inverter A $replacement
                        connect $inverter Y $inverse
                    }
                    connect $inst $load_pin $inverse
                } else {
                    connect $inst $load_pin $replacement
                }
                incr rewired_pins
            }
        }
    }
    incr entry_count
    puts "eco: $unit takes $net for [lindex $old_nets_of($old) 0][expr {$phase ? " inverted" : ""}], changed inputs\
        [join [lmap {input source} $sources { string cat $input " from " $source }] {, }]"
}
puts "eco: $entry_count changed inputs of other units, $rewired_pins pins rewired"

# Each changed compare point and each new register's data input takes the patched cone. Buffers that serve a
# point's pin alone, such as the hold buffers of data inputs, stay in front of it and take the new cone at their
# input instead. A port's own buffer stays between the port and any logic.
proc point_head {inst pin} {
    set iterm [$inst findITerm $pin]
    while 1 {
        set net [$iterm getNet]
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL" || [$net getBTermCount] || [$net getITermCount] != 2} break
        set buffer [$driver getInst]
        if {[cell_class [[$buffer getMaster] getName]] ne "buffer"} break
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL" || [$input getBTermCount]} break
        set iterm [$buffer findITerm A]
    }
    return $iterm
}

# HELD REGISTERS
# A register that the patch only holds keeps its old data input: where the patched input equals "hold ? Q : old
# input" in simulation, for a net hold of the patched netlist, the register takes an OA22 gate in front of the old
# input instead of the patched cone. Holds are taken from the point's cone, and one found for an earlier register
# is tried first. The form is proved over a cut before it is built, and the comparison of the finished layout with
# the patched netlist proves the whole.
proc bit_count {value} {
    set count 0
    while {$value} {
        set value [expr {$value & ($value - 1)}]
        incr count
    }
    return $count
}

proc cone_nets {net limit} {
    global new_driver new_master
    set seen [dict create $net 1]
    set waiting [list $net]
    while {[llength $waiting] && [dict size $seen] < $limit} {
        set next [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {![info exists new_driver($next)]} continue
        lassign $new_driver($next) cell
        if {$cell eq "port" || [cell_class $new_master($cell)] ni {logic buffer inverter}} continue
        foreach input_net [dict values [cell_inputs new $cell]] {
            if {![dict exists $seen $input_net]} {
                dict set seen $input_net 1
                lappend waiting $input_net
            }
        }
    }
    return [dict keys $seen]
}

set hold_nets {}
set held_registers 0
set unproved_holds 0
set held_names {}
proc hold_form {name net inst} {
    global simulation_mask hold_nets held_registers block
    set new_value [number_value [net_number new $net]]
    set head [point_head $inst D]
    set old_input [$head getNet]
    if {$old_input eq "NULL" || ![info exists ::old_number([$old_input getName])]} {
        return 0
    }
    set old_number $::old_number([$old_input getName])
    set old_value [number_value $old_number]
    set q_number [inverted_number [cone_number "register $name QN"]]
    set q_value [number_value $q_number]
    set differ [expr {($old_value ^ $q_value) & $simulation_mask}]
    if {($new_value ^ $old_value) & ~$differ & $simulation_mask} {
        return 0
    }

    # Holds found for earlier registers first, then a net of the cone, or its complement, that is 1 exactly where
    # the register holds in simulation. Where the old input and Q rarely differ, simulation can't pick a net, and
    # only the earlier holds are tried.
    set candidates [concat {*}[lmap hold_net $hold_nets { list [list $hold_net 0] [list $hold_net 1] }]]
    set wanted [expr {~($new_value ^ $q_value) & $differ}]
    if {[bit_count $differ] >= 16 && $wanted != 0 && $wanted != $differ} {
        foreach candidate [cone_nets $net 3000] {
            set value [number_value [net_number new $candidate]]
            if {($value & $differ) == $wanted} {
                lappend candidates [list $candidate 0]
                break
            } elseif {(~$value & $differ) == $wanted} {
                lappend candidates [list $candidate 1]
                break
            }
        }
    }

    # The form is proved over a cut of both cones before it is built
    set new_number [net_number new $net]
    set found ""
    foreach candidate $candidates {
        lassign $candidate hold_net inverted
        set hold_number [net_number new $hold_net]
        if {$inverted} {
            set hold_number [inverted_number $hold_number]
        }
        set form [or_number [list [and_number [list $hold_number $q_number]] \
            [and_number [list [inverted_number $hold_number] $old_number]]]]
        if {[number_value $form] != $new_value} continue
        if {$form != $new_number} {
            global proof_nodes diagram_nodes
            lassign [list $proof_nodes $diagram_nodes] nodes_limit diagram_limit
            lassign {3000 400000} proof_nodes diagram_nodes
            set phase [prove_numbers $form $new_number]
            lassign [list $nodes_limit $diagram_limit] proof_nodes diagram_nodes
            if {$phase ne "0"} {
                incr ::unproved_holds
                continue
            }
        }
        set found $candidate
        break
    }
    if {$found eq ""} {
        return 0
    }
    lassign $found hold_net inverted
    if {$hold_net ni $hold_nets} {
        lappend hold_nets $hold_net
    }
    set unit [unit_of $name]
    set hold [realize $hold_net ""]
    set q_gate [new_cell INVx1_ASAP7_75t_L $unit]
    set q [new_net $unit]
    connect $q_gate A [[$inst findITerm QN] getNet]
    connect $q_gate Y $q
    set select [new_cell OA22x2_ASAP7_75t_L $unit]
    set output [new_net $unit]
    connect $select [expr {$inverted ? "A1" : "B1"}] $hold
    connect $select [expr {$inverted ? "B1" : "A1"}] [inverse_of $hold $unit]
    connect $select A2 $q
    connect $select B2 $old_input
    connect $select Y $output
    connect [$head getInst] [[$head getMTerm] getName] $output
    incr held_registers
    lappend ::held_names $name
    return 1
}

# One inverter for each hold
proc inverse_of {net unit} {
    global inverses
    set name [$net getName]
    if {![info exists inverses($name)]} {
        set inverter [new_cell INVx1_ASAP7_75t_L $unit]
        set inverses($name) [new_net $unit]
        connect $inverter A $net
        connect $inverter Y $inverses($name)
    }
    return $inverses($name)
}

set reused {}
foreach entry $copied_points {
    set point [lindex $entry 0]
    set net [dict get $new_points $point]
    set old_net [dict get $old_points $point]
    switch -- [lindex $point 0] {
        register - pin {
            if {[lindex $point 0] eq "register"} {
                set inst [$block findInst $old_register([lindex $point 1])]
                set pin D
                if {[hold_form [lindex $point 1] $net $inst]} continue
            } else {
                lassign $point - cell pin
                set inst [$block findInst $cell]
            }
            set driver [realize $net $old_net]
            if {[[$inst findITerm $pin] getNet] ne $driver} {
                set head [point_head $inst $pin]
                connect [$head getInst] [[$head getMTerm] getName] $driver
            }
        }
        output {
            set port [$block findBTerm [lindex $point 1]]
            set driver [realize $net $old_net]
            if {[$port getNet] ne $driver} {
                dict set touched [[$port getNet] getName] 1
                $port disconnect
                $port connect $driver
                dict set touched [$driver getName] 1
            }
        }
    }
}
puts "eco: $held_registers registers held in front of their old data input by [llength $hold_nets] holds\
    ($hold_nets), $unproved_holds forms found in simulation but not proved"
foreach name $added_registers {
    connect $added_inst($name) D [realize [dict get $new_points [list register $name]] ""]
}

# DEAD LOGIC
# Gates, buffers and ties whose outputs no longer reach a pin or port are dead, and so are the cells that fed
# only them
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

set dead {}
set waiting [dict keys $touched]
while {[llength $waiting]} {
    set name [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getBTermCount] || [$net isSpecial]} continue
    set driver NULL
    set live 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![dict exists $dead [[$iterm getInst] getName]]} {
            incr live
        }
    }
    if {$live || $driver eq "NULL" || [dict exists $dead [$driver getName]]} continue
    if {[cell_class [[$driver getMaster] getName]] ni {logic buffer inverter tie_high tie_low}} continue
    if {[lsearch -exact $new_cells $driver] >= 0} continue
    set outputs_live 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
        foreach load [$other getITerms] {
            if {![$load isOutputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
                incr outputs_live
            }
        }
        incr outputs_live [$other getBTermCount]
    }
    if {$outputs_live} continue
    dict set dead [$driver getName] $driver
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$input isSpecial] && ![$iterm isOutputSignal]} {
            lappend waiting [$input getName]
        }
    }
}

# PLACES OF NEW CELLS
# Each new cell goes to the mean place of the other live pins on its nets, the new ones among them as found in
# the round before, and the rounds repeat until the places settle. Legalization follows.
foreach inst $new_cells {
    set guess($inst) {}
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [dict exists $dead [$cell getName]]} continue
                if {[info exists guess($cell)]} {
                    if {![llength $guess($cell)]} continue
                    lassign $guess($cell) x y
                } else {
                    lassign [cell_centre $cell] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {[llength $xs]} {
            set guess($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# DEAD CELLS TAKE NEW FUNCTIONS
# A new gate takes the place of the nearest dead gate within recycle_distance that has the same function, or else
# the same pins and room for the new master on its site, in the same unit. The dead gate's pins are rewired to the new gate's nets,
# and it keeps its name and site, so the layout of 1.0 loses and gains fewer cells.
set recycle_distance [expr {round(20.0 * $microns)}]
proc pin_names {master} {
    return [lsort [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]} }]]
}

proc nearest_dead {inst same_function} {
    global dead recycle_distance guess
    set master [$inst getMaster]
    set function [cell_function [$master getName]]
    set pins [pin_names $master]
    lassign $guess($inst) x y
    set nearest ""
    set best $recycle_distance
    dict for {name candidate} $dead {
        if {[unit_name $name] ne [unit_name [$inst getName]]} continue
        set candidate_master [$candidate getMaster]
        if {$same_function} {
            if {[cell_function [$candidate_master getName]] ne $function} continue
        } elseif {[$candidate_master getWidth] < [$master getWidth] || [pin_names $candidate_master] ne $pins} {
            continue
        }
        lassign [cell_centre $candidate] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    return $nearest
}

set recycled {}
foreach same_function {1 0} {
    foreach inst $new_cells {
        if {![info exists guess($inst)] || ![llength $guess($inst)]} continue
        if {[cell_class [[$inst getMaster] getName]] ni {logic buffer inverter tie_high tie_low}} continue
        set nearest [nearest_dead $inst $same_function]
        if {$nearest eq ""} continue
        set master [$inst getMaster]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        unset guess($inst)
        if {!$same_function} {
            $nearest swapMaster $master
        }
        foreach {pin net} $pins {
            connect $nearest $pin $net
        }
        dict unset dead [$nearest getName]
        lappend recycled $inst $nearest
    }
}
foreach {inst nearest} $recycled {
    set index [lsearch -exact $new_cells $inst]
    set new_cells [lreplace $new_cells $index $index]
}

# The remaining dead cells go with their output nets
set removed {}
dict for {name inst} $dead {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [expr {[llength $recycled] / 2}] dead\
    cells rewired for new gates, [llength [lsort -unique $reused]] reused with new inputs"

set core [$block getCoreArea]
foreach inst $new_cells {
    if {![llength $guess($inst)]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lassign $guess($inst) x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# NEAREST COPIES
# A function that the database holds on several nets, a driver and the buffers of its tree, is taken from the
# copy whose driver is nearest to each new cell, which spares the drivers of registers the new loads
foreach net [array names old_number] {
    lappend copies($old_number($net)) $net
}
foreach inst $new_cells {
    set is_new($inst) 1
}

# A copy that a buffer chain drives from a new cell, such as the hold buffers in front of a changed compare point,
# carries the new function and is not a copy
proc copy_is_old {net} {
    global is_new
    while 1 {
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL" || [$net getBTermCount]} {
            return 1
        }
        set inst [$driver getInst]
        if {[info exists is_new($inst)]} {
            return 0
        }
        if {[cell_class [[$inst getMaster] getName]] ne "buffer"} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 1
        }
    }
}
foreach inst $new_cells {
    if {[cell_class [[$inst getMaster] getName]] ni {logic buffer inverter register}} continue
    lassign $guess($inst) x y
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![info exists old_number([$net getName])]} continue
        set best inf
        set nearest $net
        foreach name $copies($old_number([$net getName])) {
            set copy [$block findNet $name]
            if {$copy eq "NULL" || [$copy getBTermCount] || ![copy_is_old $copy]} continue
            set driver [$copy getFirstDriverTerm]
            if {$driver eq "NULL"} continue
            lassign [cell_centre [$driver getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $copy
            }
        }
        if {$nearest ne $net} {
            connect $inst [[$iterm getMTerm] getName] $nearest
        }
    }
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register joins the leaf net of the nearest register on the clock root that the patched netlist gives it,
# and follows that register in its scan chain. Both then share their whole clock path, so the link between them
# needs no hold buffer.
proc chain_link {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[cell_class [[$inst getMaster] getName]] eq "buffer"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [chain_link $output]] || [$output getBTermCount])} {
                return $iterm
            }
        }
    }
    return ""
}

foreach name $added_registers {
    set inst $added_inst($name)
    set root [new_clock_root $new_register($name)]
    if {![dict exists $registers_by_root $root]} {
        error "eco: no register of the database is clocked by $root, the clock of $name"
    }
    lassign [cell_centre $inst] x y
    set nearest ""
    set best inf
    foreach other [dict get $registers_by_root $root] {
        lassign [cell_centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    connect $inst CLK [[$nearest findITerm CLK] getNet]
    connect $inst SE [[$nearest findITerm SE] getNet]

    # Into the chain behind the nearest register
    set link [[$nearest findITerm QN] getNet]
    set head [chain_link $link]
    set output [[$inst findITerm QN] getNet]
    if {$head ne ""} {
        dict set touched [$link getName] 1
        $head disconnect
        $head connect $output
    } else {
        set port ""
        foreach bterm [$link getBTerms] {
            set port $bterm
        }
        if {$port eq ""} {
            error "eco: the scan chain of [$nearest getName] has no next stage"
        }
        $port disconnect
        $port connect $output
    }
    connect $inst SI $link
    dict set touched [$output getName] 1
    puts "eco: $name on the clock leaf [[[$nearest findITerm CLK] getNet] getName] of [$nearest getName]\
        ([format %.1f [expr {$best / double($microns)}]] um away), after it in its scan chain"
}

# ELECTRICAL REPAIR
# The new nets are buffered and the new drivers sized for slew, capacitance and fanout on estimated wires. Cells of
# release 1.0 are not sized: a larger one would leave its site.
set held_cells [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isCore] && [dict exists $before [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $held_cells]

# The repair shifts neighbours by a site to make room for its buffers, so the cells of 1.0 are locked as well
set locked {}
foreach name $held_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Every cell of release 1.0 holds its site while the new cells are legalized
legalize_changes $before

# GLOBAL ROUTE OF THE TOUCHED NETS
# Every net whose pins changed, or whose cells are new, moved or wider, loses its wires and is routed again; the
# others keep theirs
foreach name [changed_cell_nets $before] {
    dict set touched $name 1
}
set added {}
set changed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed_cells $inst
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental

# CELLS ADDED AND REMOVED
set out [open $reports/7_1_cells.rpt w]
puts $out "added"
foreach inst $added {
    puts $out "  [$inst getName] [[$inst getMaster] getName]"
}
puts $out "resized or moved"
foreach inst $changed_cells {
    puts $out "  [$inst getName] [[$inst getMaster] getName]"
}
puts $out "removed"
foreach entry $removed {
    puts $out "  $entry"
}
puts $out "dead cells rewired for new gates"
foreach {inst nearest} $recycled {
    puts $out "  [$nearest getName] [[$nearest getMaster] getName]"
}
puts $out "reused with new inputs"
foreach cell [lsort -unique $reused] {
    puts $out "  $cell"
}
puts $out "registers held in front of their old data input"
foreach name $held_names {
    puts $out "  $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $changed_cells] resized or moved, [llength $removed] removed,\
    [llength [lsort -unique $reused]] reused with new inputs, $rerouted nets to route again"

# The cells of release 1.0, which the timing repair leaves as they are
set out [open $eco_dir/7_1_held_cells.txt w]
puts $out [join [lmap name $held_cells { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }] \n]
close $out

write_db $eco_dir/7_1_patch.odb
