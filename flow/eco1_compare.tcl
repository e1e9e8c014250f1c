# NETLIST COMPARISON
# The database of release 1.0 (tag old) and the patched netlist (tag new) are compared at their compare points:
# register data inputs, macro input pins, clock-gate enables and outputs. Each net gets a number that stands for
# its function down to register outputs, input ports, macro outputs and constants. Two nets with one number are
# proved equal.
#
# Numbers come from structure first: buffers pass the number through, an inverter of an inverter gives it back,
# drive strength and flavour are dropped, and the inputs of symmetric cells are sorted. Where the router's repair
# has remapped a few gates, a net of the patched netlist finds no such twin; it then takes the number of an old
# net that gives the same values in a random simulation, once the truth tables of both over a common cut of
# equal nets are found equal. A net that neither proves equal counts as new, which at worst copies more logic.
#
# Arrays of each netlist, named by its tag:
#   ${tag}_master(cell)  master
#   ${tag}_pins(cell)    pin and net pairs
#   ${tag}_driver(net)   {cell pin} of the driver, or {port NAME}
#   ${tag}_number(net)   the net's number
#   ${tag}_value(net)    the net's simulated values
# Numbers that an old net carries map to that net in old_net_of, the root of a buffer tree first.

# CELL CLASSES
proc cell_function {master} {
    regsub {x[0-9p]+f?(DC)?_ASAP7_75t_(L|R|SL)$} $master {} function
    return $function
}

proc cell_class {master} {
    switch -regexp -- [cell_function $master] {
        {^(DFFHQN|SDFH)$} { return register }
        {^fake} { return macro }
        {^ICG$} { return clock_gate }
        {^TIEHI$} { return tie_high }
        {^TIELO$} { return tie_low }
        {^(BUF|HB[1-4])$} { return buffer }
        {^(INV|CKINVDC)$} { return inverter }
        {^(DECAP|FILLER|FILLERxp5|TAPCELL)} { return physical }
        default { return logic }
    }
}

# Registers pair by the name without the register type that synthesis appends ($_DFFE_PP_ and the like)
proc register_name {cell} {
    return [regsub {\$_[A-Za-z0-9_]*$} $cell {}]
}

# Input and output pins of a master, and the Liberty function of each output as a Tcl expression
proc master_pins {master} {
    global master_inputs master_outputs output_function
    if {[info exists master_inputs($master)]} {
        return
    }
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        error "eco: no master $master in the libraries read"
    }
    set master_inputs($master) {}
    set master_outputs($master) {}
    foreach mterm [$found getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] ne "OUTPUT"} {
            lappend master_inputs($master) $pin
            continue
        }
        lappend master_outputs($master) $pin
        if {[cell_class $master] ne "logic"} continue
        set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
        if {$function eq ""} {
            error "eco: $master/$pin has no function in the libraries read"
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
        set output_function($master,$pin) "([string map {! ~ * & + |} $function]) & \$mask"
    }
}

proc is_output {master pin} {
    global master_outputs
    master_pins $master
    return [expr {$pin in $master_outputs($master)}]
}

# Values of a logic cell's output from the values of its inputs, all as integers of mask's width
proc evaluate {master pin inputs mask} {
    global output_function
    array set value $inputs
    return [expr $output_function($master,$pin)]
}

# LOADING
proc add_cell {tag cell master pins} {
    upvar #0 ${tag}_master masters ${tag}_pins cell_pins ${tag}_driver drivers
    set masters($cell) $master
    set cell_pins($cell) $pins
    foreach {pin net} $pins {
        if {[is_output $master $pin]} {
            set drivers($net) [list $cell $pin]
        }
    }
}

# The loaded block. Returns the output ports with their nets.
proc load_block {tag block} {
    upvar #0 ${tag}_driver drivers
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[cell_class $master] eq "physical"} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        add_cell $tag [$inst getName] $master $pins
    }
    set outputs {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$port getIoType] eq "INPUT"} {
            set drivers([$net getName]) [list port [$port getName]]
        } else {
            lappend outputs [$port getName] [$net getName]
        }
    }
    return $outputs
}

# The list file of flow/eco1_netlist.tcl. Returns the output ports with their nets.
proc load_netlist_file {tag path} {
    upvar #0 ${tag}_driver drivers
    set outputs {}
    set in [open $path]
    while {[gets $in line] >= 0} {
        switch -- [lindex $line 0] {
            cell {
                lassign $line - cell master pins
                add_cell $tag $cell $master $pins
            }
            port {
                lassign $line - port direction net
                if {$net eq ""} continue
                if {$direction eq "INPUT"} {
                    set drivers($net) [list port $port]
                } else {
                    lappend outputs $port $net
                }
            }
            default {
                error "eco: unparsed line in $path: $line"
            }
        }
    }
    close $in
    return $outputs
}

# LEAVES
# A leaf is a register output, an input port, a macro output, a clock gate's output, a constant or an undriven
# net, named the same way in both netlists
proc leaf_key {tag net} {
    upvar #0 ${tag}_master masters ${tag}_driver drivers
    if {![info exists drivers($net)]} {
        return "undriven $tag $net"
    }
    lassign $drivers($net) cell pin
    if {$cell eq "port"} {
        return "port $pin"
    }
    switch -- [cell_class $masters($cell)] {
        register { return "register [register_name $cell] $pin" }
        macro { return "macro $cell $pin" }
        clock_gate { return "clock gate $cell" }
        tie_high { return "constant 1" }
        tie_low { return "constant 0" }
    }
    return ""
}

# NUMBERS
# Logic is numbered as ANDs, XORs and inversions. An AND takes in the operands of an AND below it and sorts them, so
# a regrouped tree of ANDs or ORs keeps its number; an XOR does the same and takes its inversions out.
set cone_count 0
proc cone_number {key} {
    global cone_numbers cone_keys cone_count
    if {![info exists cone_numbers($key)]} {
        set cone_numbers($key) [incr cone_count]
        set cone_keys($cone_count) $key
    }
    return $cone_numbers($key)
}

proc inverted_number {number} {
    global cone_keys
    set key $cone_keys($number)
    switch -regexp -matchvar match -- $key {
        {^not ([0-9]+)$} { return [lindex $match 1] }
        {^constant 0$} { return [cone_number "constant 1"] }
        {^constant 1$} { return [cone_number "constant 0"] }
    }
    return [cone_number "not $number"]
}

proc and_number {operands} {
    global cone_keys
    set flat {}
    foreach operand $operands {
        set key $cone_keys($operand)
        if {[lindex $key 0] eq "and"} {
            lappend flat {*}[lrange $key 1 end]
        } elseif {$key eq "constant 0"} {
            return $operand
        } elseif {$key ne "constant 1"} {
            lappend flat $operand
        }
    }
    set flat [lsort -integer -unique $flat]
    foreach operand $flat {
        if {[inverted_number $operand] in $flat} {
            return [cone_number "constant 0"]
        }
    }
    switch -- [llength $flat] {
        0 { return [cone_number "constant 1"] }
        1 { return [lindex $flat 0] }
    }
    return [cone_number "and $flat"]
}

proc or_number {operands} {
    return [inverted_number [and_number [lmap operand $operands { inverted_number $operand }]]]
}

proc xor_number {operands} {
    global cone_keys
    set inverted 0
    set flat {}
    foreach operand $operands {
        set key $cone_keys($operand)
        if {[lindex $key 0] eq "not"} {
            set inverted [expr {!$inverted}]
            set operand [lindex $key 1]
            set key $cone_keys($operand)
        }
        if {[lindex $key 0] eq "xor"} {
            lappend flat {*}[lrange $key 1 end]
        } elseif {$key eq "constant 1"} {
            set inverted [expr {!$inverted}]
        } elseif {$key ne "constant 0"} {
            lappend flat $operand
        }
    }

    # A pair of equal operands cancels
    set odd {}
    foreach operand [lsort -integer $flat] {
        if {[llength $odd] && [lindex $odd end] == $operand} {
            set odd [lrange $odd 0 end-1]
        } else {
            lappend odd $operand
        }
    }
    switch -- [llength $odd] {
        0 { set number [cone_number "constant 0"] }
        1 { set number [lindex $odd 0] }
        default { set number [cone_number "xor $odd"] }
    }
    return [expr {$inverted ? [inverted_number $number] : $number}]
}

# Inputs of a cell, pin by pin, with the nets on them
proc cell_inputs {tag cell} {
    upvar #0 ${tag}_master masters ${tag}_pins cell_pins
    set inputs {}
    foreach {pin net} $cell_pins($cell) {
        if {![is_output $masters($cell) $pin]} {
            dict set inputs $pin $net
        }
    }
    return $inputs
}

proc structural_number {tag cell pin} {
    upvar #0 ${tag}_master masters
    set master $masters($cell)
    set function [cell_function $master]
    set operands {}
    dict for {input net} [cell_inputs $tag $cell] {
        dict set operands $input [net_number $tag $net]
    }
    set groups {}
    dict for {input number} $operands {
        dict lappend groups [string index $input 0] $number
    }
    switch -regexp -matchvar match -- $function {
        {^AND[0-9]$} { return [and_number [dict values $operands]] }
        {^OR[0-9]$} { return [or_number [dict values $operands]] }
        {^NAND[0-9]$} { return [inverted_number [and_number [dict values $operands]]] }
        {^NOR[0-9]$} { return [inverted_number [or_number [dict values $operands]]] }
        {^XOR2$} { return [xor_number [dict values $operands]] }
        {^XNOR2$} { return [inverted_number [xor_number [dict values $operands]]] }
        {^AO(I?)[0-9]+$} {
            set number [or_number [lmap group [dict values $groups] { and_number $group }]]
            return [expr {[lindex $match 1] eq "I" ? [inverted_number $number] : $number}]
        }
        {^OA(I?)[0-9]+$} {
            set number [and_number [lmap group [dict values $groups] { or_number $group }]]
            return [expr {[lindex $match 1] eq "I" ? [inverted_number $number] : $number}]
        }
    }

    # Other cells stay whole, their inputs sorted where each plays the same part
    if {[regexp {^(MAJI?|FA)$} $function]} {
        set pins [lsort [dict keys $operands]]
        set operands [dict create {*}[join [lmap input $pins number [lsort -integer [dict values $operands]] {
            list $input $number }]]]
    } else {
        set operands [lsort -stride 2 -index 0 $operands]
    }
    set number [cone_number [list cell $function $pin $operands]]
    set ::cell_master($number) $master
    return $number
}

proc net_number {tag net} {
    upvar #0 ${tag}_number numbers ${tag}_driver drivers ${tag}_master masters
    global old_net_of
    if {[info exists numbers($net)]} {
        if {$numbers($net) eq "open"} {
            error "eco: combinational loop through $net in the $tag netlist"
        }
        return $numbers($net)
    }
    set numbers($net) open
    set leaf [leaf_key $tag $net]
    if {$leaf ne ""} {
        set number [cone_number $leaf]
    } else {
        lassign $drivers($net) cell pin
        switch -- [cell_class $masters($cell)] {
            buffer {
                set number [net_number $tag [dict get [cell_inputs $tag $cell] A]]
            }
            inverter {
                set number [inverted_number [net_number $tag [dict get [cell_inputs $tag $cell] A]]]
            }
            default {
                set number [structural_number $tag $cell $pin]
                if {$tag eq "new" && ![info exists old_net_of($number)]} {
                    set number [functional_number $number]
                }
            }
        }
    }
    set numbers($net) $number
    return $number
}

# Every old net is numbered, and each number points at one old net, the one nearest the logic that drives it. An
# input port's number points at the output of its port buffer, since new logic must not load the port itself.
proc number_old_nets {} {
    global old_driver old_master old_net_of
    array set rank {}
    foreach net [array names old_driver] {
        set number [net_number old $net]
        lassign $old_driver($net) cell
        if {$cell eq "port"} {
            set level 0
        } elseif {[cell_class $old_master($cell)] ne "buffer"} {
            set level 3
        } else {
            set input [lindex [dict values [cell_inputs old $cell]] 0]
            set level [expr {[info exists old_driver($input)] && [lindex $old_driver($input) 0] eq "port" ? 2 : 1}]
        }
        if {![info exists old_net_of($number)] || $level > $rank($number)} {
            set old_net_of($number) $net
            set rank($number) $level
        }
    }
}

# SIMULATION
# Random values on the leaves, the same for a leaf of either netlist, and the values of every number from them
set simulation_width 256
set simulation_mask [expr {(1 << $simulation_width) - 1}]
expr {srand(11)}

proc leaf_value {key} {
    global leaf_values simulation_width simulation_mask
    if {![info exists leaf_values($key)]} {
        switch -- $key {
            "constant 0" { set leaf_values($key) 0 }
            "constant 1" { set leaf_values($key) $simulation_mask }
            default {
                set value 0
                for {set bit 0} {$bit < $simulation_width} {incr bit 16} {
                    set value [expr {($value << 16) | int(rand() * 65536)}]
                }
                set leaf_values($key) $value
            }
        }
    }
    return $leaf_values($key)
}

# Value of a number from the values of its operands, which values(operand) holds, over mask's width
proc node_value {number values_name mask} {
    upvar 1 $values_name values
    global cone_keys cell_master
    set key $cone_keys($number)
    switch -- [lindex $key 0] {
        not { return [expr {~$values([lindex $key 1]) & $mask}] }
        and {
            set value $mask
            foreach operand [lrange $key 1 end] {
                set value [expr {$value & $values($operand)}]
            }
            return $value
        }
        xor {
            set value 0
            foreach operand [lrange $key 1 end] {
                set value [expr {$value ^ $values($operand)}]
            }
            return $value
        }
        cell {
            set inputs {}
            foreach {input operand} [lindex $key 3] {
                lappend inputs $input $values($operand)
            }
            return [evaluate $cell_master($number) [lindex $key 2] $inputs $mask]
        }
    }
    error "eco: number $number ($key) has no operands"
}

proc node_operands {number} {
    global cone_keys
    set key $cone_keys($number)
    switch -- [lindex $key 0] {
        not { return [list [lindex $key 1]] }
        and - xor { return [lrange $key 1 end] }
        cell { return [dict values [lindex $key 3]] }
    }
    return {}
}

proc number_value {number} {
    global number_values simulation_mask
    if {[info exists number_values($number)]} {
        return $number_values($number)
    }
    set operands [node_operands $number]
    if {![llength $operands]} {
        set value [leaf_value $::cone_keys($number)]
    } else {
        foreach operand $operands {
            number_value $operand
        }
        set value [node_value $number number_values $simulation_mask]
    }
    set number_values($number) $value
    return $value
}

proc number_level {number} {
    global number_levels
    if {![info exists number_levels($number)]} {
        set level 0
        foreach operand [node_operands $number] {
            set level [expr {max($level, [number_level $operand] + 1)}]
        }
        set number_levels($number) $level
    }
    return $number_levels($number)
}

# Old numbers by their values, a value and its complement together
proc value_key {value} {
    global simulation_mask
    return [expr {$value & 1 ? $value ^ $simulation_mask : $value}]
}

proc index_old_values {} {
    global old_net_of old_numbers_by_value old_parents cone_count old_count
    foreach number [array names old_net_of] {
        dict lappend old_numbers_by_value [value_key [number_value $number]] $number
    }

    # Each number of the old netlist under the numbers that take it as an operand
    set old_count $cone_count
    for {set number 1} {$number <= $old_count} {incr number} {
        foreach operand [node_operands $number] {
            lappend old_parents($operand) $number
        }
    }
}

# Old numbers that may equal a new one: those that share the operands with the fewest old users, and failing
# that, any with the same values
proc candidates {number} {
    global cone_keys old_parents old_numbers_by_value old_count
    set key [value_key [number_value $number]]
    set base $number
    if {[lindex $cone_keys($number) 0] eq "not"} {
        set base [lindex $cone_keys($number) 1]
    }
    set operands [lmap operand [node_operands $base] {
        expr {[info exists old_parents($operand)] ? [list [llength $old_parents($operand)] $operand] : [continue]}
    }]
    set found {}
    foreach entry [lrange [lsort -integer -index 0 $operands] 0 2] {
        foreach parent [lrange $old_parents([lindex $entry 1]) 0 199] {
            foreach candidate [list $parent [inverted_number $parent]] {
                if {$candidate <= $old_count && [value_key [number_value $candidate]] == $key} {
                    lappend found $candidate
                }
            }
        }
    }
    if {[dict exists $old_numbers_by_value $key]} {
        lappend found {*}[lrange [dict get $old_numbers_by_value $key] 0 2]
    }
    return [lrange [lsort -unique -integer $found] 0 7]
}

# PROOF OVER A CUT
# Both numbers' cones are opened from the top level down, and a number that both cones reach is not opened: it is
# a variable of the cut, like every leaf. Both are then built as binary decision diagrams over the variables, in
# which equal functions are one node. A pair that opens more than proof_nodes numbers, or whose diagrams grow past
# diagram_nodes nodes, stays unproved.
set proof_nodes 400
set diagram_nodes 40000

# Diagram nodes: 0 and 1 are the constants, node n above them tests variable diagram_variable(n)
proc diagram_reset {} {
    global diagram_variable diagram_low diagram_high diagram_unique diagram_computed diagram_count
    array unset diagram_variable
    array unset diagram_low
    array unset diagram_high
    array unset diagram_unique
    array unset diagram_computed
    set diagram_count 1
}

proc diagram_node {variable low high} {
    global diagram_variable diagram_low diagram_high diagram_unique diagram_count diagram_nodes
    if {$low == $high} {
        return $low
    }
    set key $variable,$low,$high
    if {![info exists diagram_unique($key)]} {
        if {[incr diagram_count] > $diagram_nodes} {
            return -code error -errorcode {ECO PROOF} "diagram too large"
        }
        set diagram_unique($key) $diagram_count
        set diagram_variable($diagram_count) $variable
        set diagram_low($diagram_count) $low
        set diagram_high($diagram_count) $high
    }
    return $diagram_unique($key)
}

proc diagram_top {node} {
    global diagram_variable
    return [expr {$node < 2 ? 1 << 30 : $diagram_variable($node)}]
}

proc diagram_cofactor {node variable value} {
    global diagram_variable diagram_low diagram_high
    if {$node < 2 || $diagram_variable($node) != $variable} {
        return $node
    }
    return [expr {$value ? $diagram_high($node) : $diagram_low($node)}]
}

# If f then g else h
proc diagram_ite {f g h} {
    global diagram_computed
    if {$f == 1} {
        return $g
    }
    if {$f == 0} {
        return $h
    }
    if {$g == $h} {
        return $g
    }
    if {$g == 1 && $h == 0} {
        return $f
    }
    set key $f,$g,$h
    if {[info exists diagram_computed($key)]} {
        return $diagram_computed($key)
    }
    set variable [expr {min([diagram_top $f], [diagram_top $g], [diagram_top $h])}]
    set high [diagram_ite [diagram_cofactor $f $variable 1] [diagram_cofactor $g $variable 1] \
        [diagram_cofactor $h $variable 1]]
    set low [diagram_ite [diagram_cofactor $f $variable 0] [diagram_cofactor $g $variable 0] \
        [diagram_cofactor $h $variable 0]]
    set node [diagram_node $variable $low $high]
    set diagram_computed($key) $node
    return $node
}

proc diagram_not {f} {
    return [diagram_ite $f 0 1]
}

# A cell kept whole is expanded over its inputs from its truth table
proc diagram_cell {number inputs} {
    global cell_master cone_keys
    set pins [dict keys $inputs]
    set count [llength $pins]
    set mask [expr {(1 << (1 << $count)) - 1}]
    set patterns {}
    set index 0
    foreach pin $pins {
        lappend patterns $pin [variable_pattern $index $count]
        incr index
    }
    set table [evaluate $cell_master($number) [lindex $cone_keys($number) 2] $patterns $mask]
    return [diagram_table $table [dict values $inputs] 0]
}

proc diagram_table {table operands offset} {
    if {![llength $operands]} {
        return [expr {($table >> $offset) & 1}]
    }
    set last [expr {[llength $operands] - 1}]
    set high [diagram_table $table [lrange $operands 0 end-1] [expr {$offset + (1 << $last)}]]
    set low [diagram_table $table [lrange $operands 0 end-1] $offset]
    return [diagram_ite [lindex $operands end] $high $low]
}

proc variable_pattern {variable count} {
    global variable_patterns
    if {![info exists variable_patterns($variable,$count)]} {
        set block [expr {1 << $variable}]
        set pattern [expr {((1 << $block) - 1) << $block}]
        for {set width [expr {2 * $block}]} {$width < (1 << $count)} {set width [expr {2 * $width}]} {
            set pattern [expr {$pattern | ($pattern << $width)}]
        }
        set variable_patterns($variable,$count) $pattern
    }
    return $variable_patterns($variable,$count)
}

proc diagram_of {number nodes_name} {
    upvar 1 $nodes_name nodes
    global cone_keys
    set key $cone_keys($number)
    switch -- [lindex $key 0] {
        not { return [diagram_not $nodes([lindex $key 1])] }
        and {
            set node 1
            foreach operand [lrange $key 1 end] {
                set node [diagram_ite $node $nodes($operand) 0]
            }
            return $node
        }
        xor {
            set node 0
            foreach operand [lrange $key 1 end] {
                set node [diagram_ite $node [diagram_not $nodes($operand)] $nodes($operand)]
            }
            return $node
        }
        cell {
            set inputs {}
            foreach {input operand} [lindex $key 3] {
                dict set inputs $input $nodes($operand)
            }
            return [diagram_cell $number $inputs]
        }
    }
    error "eco: number $number ($key) has no operands"
}

# The numbers opened from the top level down, and the variables of the cut. A number in forced is opened even
# where both cones reach it. In the large proofs of compare points, a leaf that only one cone reaches ends the
# proof at once: such cones are almost never equal, and most of them hold a new register.
set proof_whole 0
proc cut_cones {first second forced} {
    global proof_nodes
    set reach($first) 1
    set reach($second) 2
    set top [expr {max([number_level $first], [number_level $second])}]
    lappend waiting([number_level $first]) $first
    lappend waiting([number_level $second]) $second
    set opened {}
    set variables {}
    for {set level $top} {$level >= 0} {incr level -1} {
        if {![info exists waiting($level)]} continue
        foreach number [lsort -unique -integer $waiting($level)] {
            set operands [node_operands $number]
            if {$::proof_whole && ![llength $operands] && $reach($number) != 3
                    && ![string match constant* $::cone_keys($number)]} {
                return {"one-sided" {}}
            }
            if {![llength $operands] || ($reach($number) == 3 && $number ni $forced)} {
                lappend variables $number
                continue
            }
            lappend opened $number
            if {[llength $opened] > $proof_nodes} {
                return {"too large" {}}
            }
            foreach operand $operands {
                set reach($operand) [expr {([info exists reach($operand)] ? $reach($operand) : 0) | $reach($number)}]
                lappend waiting([number_level $operand]) $operand
            }
        }
    }
    return [list $opened $variables]
}

proc dependent_variables {variables} {
    global proof_nodes
    set lowest [tcl::mathfunc::min {*}[lmap number $variables { number_level $number }]]
    foreach number $variables {
        set is_variable($number) 1
    }
    set dependent {}
    foreach number $variables {
        if {[number_level $number] <= $lowest} continue
        set stack [node_operands $number]
        array unset seen
        set count 0
        while {[llength $stack] && [incr count] < $proof_nodes} {
            set next [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[info exists seen($next)] || [number_level $next] < $lowest} continue
            set seen($next) 1
            if {[info exists is_variable($next)]} {
                lappend dependent $number
                break
            }
            lappend stack {*}[node_operands $next]
        }
    }
    return $dependent
}

# 0 when the numbers are equal, 1 when one is the other's complement, and "" when unproved. A variable of the cut
# may be a function of other variables, and the two cones may then differ over the cut and still be equal. Such
# variables are opened, one round at a time, while the proof fails.
proc prove_numbers {first second} {
    set forced {}
    for {set round 0} {$round < 3} {incr round} {
        lassign [cut_cones $first $second $forced] opened variables
        if {$opened in {"too large" "one-sided"}} {
            return ""
        }
        set phase [prove_over_cut $first $second $opened $variables]
        if {$phase ne ""} {
            return $phase
        }
        set dependent [dependent_variables $variables]
        if {![llength $dependent]} {
            return ""
        }
        lappend forced {*}$dependent
    }
    return ""
}

# Variables in the order in which the cones reach them, so that related ones sit together
proc prove_over_cut {first second opened variables} {
    global cone_keys
    diagram_reset
    set index 2
    foreach number [lreverse $variables] {
        switch -- $cone_keys($number) {
            "constant 0" { set nodes($number) 0 }
            "constant 1" { set nodes($number) 1 }
            default { set nodes($number) [diagram_node [incr index] 0 1] }
        }
    }
    try {
        foreach number [lreverse $opened] {
            set nodes($number) [diagram_of $number nodes]
        }
        if {$nodes($first) == $nodes($second)} {
            return 0
        }
        if {$nodes($first) == [diagram_not $nodes($second)]} {
            return 1
        }
    } trap {ECO PROOF} {} {
    }
    return ""
}

# A new net whose number no old net carries takes the number of an old net that it is proved equal to
set proved_by_cut 0
proc functional_number {number} {
    global proved_by_cut proof_nodes
    set limit $proof_nodes
    set proof_nodes 60
    foreach candidate [candidates $number] {
        set phase [prove_numbers $number $candidate]
        if {$phase eq ""} continue
        incr proved_by_cut
        set proof_nodes $limit
        return [expr {$phase ? [inverted_number $candidate] : $candidate}]
    }
    set proof_nodes $limit
    return $number
}

# COMPARE POINTS
# Keyed alike in both netlists: register data inputs by register name, macro and clock-gate input pins by cell and
# pin, outputs by port. Clock pins are left out, and so are the scan pins and ports that layout adds.
proc compare_points {tag outputs} {
    upvar #0 ${tag}_master masters ${tag}_pins cell_pins
    set points {}
    foreach cell [array names masters] {
        set master $masters($cell)
        switch -- [cell_class $master] {
            register {
                dict set points [list register [register_name $cell]] [dict get $cell_pins($cell) D]
            }
            macro - clock_gate {
                foreach {pin net} $cell_pins($cell) {
                    if {[is_output $master $pin] || $pin in {clk rclk wclk CLK}} continue
                    dict set points [list pin $cell $pin] $net
                }
            }
        }
    }
    foreach {port net} $outputs {
        if {[string match scan_out* $port]} continue
        dict set points [list output $port] $net
    }
    return $points
}

# A point differs when its two nets keep different numbers, and no proof over a cut joins them
proc point_differs {new_net old_net} {
    set new_number [net_number new $new_net]
    set old_number [net_number old $old_net]
    if {$new_number == $old_number} {
        return 0
    }
    if {[number_value $new_number] != [number_value $old_number]} {
        return 1
    }

    # A compare point is worth a larger proof than a net inside a cone
    global proof_nodes diagram_nodes
    lassign [list $proof_nodes $diagram_nodes] nodes_limit diagram_limit
    lassign {3000 400000 1} proof_nodes diagram_nodes ::proof_whole
    set phase [prove_numbers $new_number $old_number]
    lassign [list $nodes_limit $diagram_limit 0] proof_nodes diagram_nodes ::proof_whole
    return [expr {$phase ne "0"}]
}

proc point_unit {point} {
    if {[regexp {^(u_[^.]+)\.} [lindex $point 1] -> unit]} {
        return $unit
    }
    return top
}
