source flow/setup.tcl
source scripts/port_registers.tcl

# The placed design by default; CHECK_STAGE=final holds the routed one to the same targets and adds the routing
# layers of its wires. CHECK_CASE names a script from tests/cases that breaks the design before the checks.
set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "placed"}]
set database [dict get {placed 3_place.odb final 6_final.odb} $stage]
read_db $results_dir/$database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
if {[info exists env(CHECK_CASE)]} {
    source $env(CHECK_CASE)
}

set failures 0
proc result {item passed detail} {
    global failures
    puts [format "check_floorplan: %-22s %-4s %s" $item [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr failures
    }
}

proc um {value} {
    global microns
    return [expr {double($value) / $microns}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - 1.3) <= 0.005}] \
    [format "die %.3f x %.3f um, %.4f:1 (1.3:1, wider than tall)" $die_width $die_height $ratio]

# UTILIZATION
# Cells, taps and macros over the core. Placement is held under the target, which the tree and repairs fill up;
# the routed design is held to it.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$stage eq "placed"} {
    result utilization [expr {$utilization <= 56.0}] [format "%.1f%% of the core, at most 56%% before the tree" $utilization]
} else {
    result utilization [expr {abs($utilization - 56.0) <= 1.0}] [format "%.1f%% of the core (56%% +- 1)" $utilization]
}

# MACROS
# Two columns of four banks either side of a channel east of the die's centre, pin edges facing it; fragment
# store below the waiter store; context regfiles east of the columns at the waiter rows' height
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {([A-Z]+[0-9])$} [$inst getName] -> leaf
        dict set macros $leaf $inst
    }
}
set expected {FS0 FS1 FS2 FS3 WS0 WS1 WS2 WS3 CTX0 CTX1}
result macro_count [expr {[lsort [dict keys $macros]] eq [lsort $expected]}] "found [lsort [dict keys $macros]]"

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {[lsort [dict keys $macros]] eq [lsort $expected]} {
    set west {FS0 FS2 WS0 WS2}
    set east {FS1 FS3 WS1 WS3}
    set faults {}
    foreach leaf $west {
        if {[[dict get $macros $leaf] getOrient] ne "MY"} {
            lappend faults "$leaf is [[dict get $macros $leaf] getOrient], not MY"
        }
    }
    foreach leaf [concat $east CTX0 CTX1] {
        if {[[dict get $macros $leaf] getOrient] ne "R0"} {
            lappend faults "$leaf is [[dict get $macros $leaf] getOrient], not R0"
        }
    }
    result macro_orientation [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "west column MY, east column and regfiles R0"}]

    # Pin edges face the channel between the columns
    set channel_left [lindex [box_of [dict get $macros FS0]] 2]
    set channel_right [lindex [box_of [dict get $macros FS1]] 0]
    set faults {}
    foreach leaf [concat $west $east] {
        lassign [box_of [dict get $macros $leaf]] left bottom right top
        set pin_x [um [[[[dict get $macros $leaf] findITerm clk] getBBox] xCenter]]
        set facing [expr {$leaf in $west ? abs($pin_x - $right) < 0.1 : abs($pin_x - $left) < 0.1}]
        if {!$facing} {
            lappend faults "$leaf pins at x $pin_x"
        }
        if {($leaf in $west && abs($right - $channel_left) > 0.01) || ($leaf in $east && abs($left - $channel_right) > 0.01)} {
            lappend faults "$leaf off its column"
        }
    }
    set channel_width [expr {$channel_right - $channel_left}]
    set channel_middle [expr {($channel_left + $channel_right) / 2}]
    if {$channel_width < 15 || $channel_width > 25 || $channel_middle <= $die_width / 2} {
        lappend faults [format "channel %.2f um wide, middle at %.2f um" $channel_width $channel_middle]
    }
    result macro_columns [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        [format "channel %.2f um wide at x %.2f to %.2f, pins facing it" $channel_width $channel_left $channel_right]}]

    # Fragment store in the two lower rows, waiter store in the two upper ones, regfiles beside the waiter rows
    set faults {}
    foreach {lower upper} {FS0 FS2 FS2 WS0 WS0 WS2 FS1 FS3 FS3 WS1 WS1 WS3} {
        if {[lindex [box_of [dict get $macros $lower]] 3] > [lindex [box_of [dict get $macros $upper]] 1]} {
            lappend faults "$lower not below $upper"
        }
    }
    set waiter_bottom [lindex [box_of [dict get $macros WS1]] 1]
    set waiter_top [lindex [box_of [dict get $macros WS3]] 3]
    foreach leaf {CTX0 CTX1} {
        lassign [box_of [dict get $macros $leaf]] left bottom right top
        set middle [expr {($bottom + $top) / 2}]
        if {$left < [lindex [box_of [dict get $macros FS1]] 2] || $middle < $waiter_bottom || $middle > $waiter_top} {
            lappend faults "$leaf not east of the columns at the waiter rows"
        }
    }
    set base [expr {[lindex [box_of [dict get $macros FS0]] 1] - [um [$core yMin]]}]
    if {$base < 10 || $base > 16} {
        lappend faults [format "stack starts %.2f um above the core's south edge" $base]
    }
    result macro_rows [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        [format "FS rows below WS rows from %.2f um, regfiles beside the waiter rows" $base]}]

    # Macros on the 2.16 um step that puts their M4 pins on tracks
    set faults {}
    dict for {leaf inst} $macros {
        lassign [$inst getLocation] x y
        if {$y % round(2.16 * $microns) || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
            lappend faults "$leaf at [um $x] [um $y], [$inst getPlacementStatus]"
        }
    }
    result macro_grid [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "fixed, on the 2.16 um step"}]
}

# KEEP-OUTS
# No cell within 1 um of a macro but the memories' own clock buffers, and soft blockages in the gaps between
# stacked macros
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match clkbuf_macro_* [$inst getName]]} continue
    lassign [box_of $inst] left bottom right top
    dict for {leaf macro} $macros {
        lassign [box_of $macro] macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + 1.0 && $right > $macro_left - 1.0 && $bottom < $macro_top + 1.0 && $top > $macro_bottom - 1.0} {
            lappend intruders "[$inst getName] at $leaf"
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result keep_outs [expr {![llength $intruders] && $soft >= 7}] \
    "[llength $intruders] cells within 1 um of a macro [lrange $intruders 0 4], $soft soft blockages in the gaps"

# PIN EDGES
# ctl_ north, cache_ south, axi_ and the clocks and resets west, scan_ east; vertical pins on M5 or M7,
# horizontal ones on M4 or M6
set misplaced {}
set edges {}
set clock_pins {clk reg_clk rst_n reg_rst_n}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        ctl_* { set edge north }
        cache_* { set edge south }
        axi_* { set edge west }
        scan_* { set edge east }
        default { set edge [expr {$name in $clock_pins ? "west" : "none"}] }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [um [$box xCenter]]
            set y [um [$box yCenter]]
            set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
                [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
            set layers [expr {$side in {north south} ? {M5 M7} : {M4 M6}}]
            if {$side ne $edge || $layer ni $layers} {
                lappend misplaced "$name $side $layer"
            }
            if {$name in $clock_pins && abs($y - $die_height / 2) > 0.1 * $die_height} {
                lappend misplaced "$name at y $y, off the middle"
            }
            dict incr edges $side
        }
    }
}
result pin_edges [expr {![llength $misplaced]}] \
    "[llength $misplaced] off their edge or layer [lrange $misplaced 0 4], per edge: $edges"

# PIN POSITIONS
# Each signal pin on the layer and rectangle that the level's pin file lists, release 1.0's at 48 tags
set handle [open $pin_file]
set expected_pins {}
foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lassign $line name layer left bottom right top
    dict set expected_pins $name [list $layer {*}[lmap value [list $left $bottom $right $top] { expr {round($value * $microns)} }]]
}
close $handle
set moved {}
set compared 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $expected_pins $name] || $shapes ne [list [dict get $expected_pins $name]]} {
        lappend moved $name
    }
    incr compared
}
result pin_positions [expr {![llength $moved] && $compared == [dict size $expected_pins]}] \
    "[llength $moved] of $compared signal pins off the positions of $pin_origin [lrange $moved 0 4], [dict size $expected_pins] listed"

# SCAN CHAINS
# Traced through the database from each scan_in to its scan_out, through buffers that repair may have put in
proc clock_root {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[$net getBTermCount]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_faults {}
set lengths_by_clock {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    while 1 {
        set next {}
        foreach load [buffer_loads $net] {
            lassign $load kind term
            if {$kind eq "port"} {
                if {[$term getName] eq "scan_out\[$chain\]"} {
                    set next end
                }
            } elseif {[[$term getMTerm] getName] eq "SI"} {
                lappend next $term
            }
        }
        if {$next eq "end"} break
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[dict get $scan_flops [$inst getName]]} {
            lappend chain_faults "chain $chain loops at [$inst getName]"
            break
        }
        dict set scan_flops [$inst getName] 1
        dict set clocks [clock_root [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[dict size $clocks] > 1} {
        lappend chain_faults "chain $chain mixes [dict keys $clocks]"
    }
    dict lappend lengths_by_clock [dict keys $clocks] $length
}
set unchained [llength [lmap {name on} $scan_flops { if {$on} continue; set name }]]
set plain [llength [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$unchained} {
    lappend chain_faults "$unchained scan flops on no chain"
}
if {$plain} {
    lappend chain_faults "$plain flops without scan"
}

# Chains of one clock share its flops evenly; the smaller clock's chains are shorter
dict for {clocks chain_lengths} $lengths_by_clock {
    set low [tcl::mathfunc::min {*}$chain_lengths]
    set high [tcl::mathfunc::max {*}$chain_lengths]
    if {$high > 1.01 * $low + 2} {
        lappend chain_faults "$clocks chains from $low to $high flops"
    }
}
set summary [lmap {clocks chain_lengths} $lengths_by_clock {
    string cat "[llength $chain_lengths] on $clocks of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops"
}]
result scan_chains [expr {![llength $chain_faults]}] "[join $summary {, }] [lrange $chain_faults 0 4]"

# scan_en reaches every scan flop and clock gate
set enabled 0
set inverted 0
foreach load [buffer_loads [[$block findBTerm scan_en] getNet]] {
    lassign $load kind term inversions
    if {$kind eq "pin" && [[$term getMTerm] getName] eq "SE"} {
        incr enabled
        if {$inversions % 2} {
            incr inverted
        }
    }
}
set gates [llength [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]]
result scan_enable [expr {$enabled == [dict size $scan_flops] + $gates && !$inverted}] \
    "scan_en reaches $enabled SE pins of [expr {[dict size $scan_flops] + $gates}] expected ([dict size $scan_flops] scan flops and $gates clock gates), $inverted inverted"

# PORT REGISTERS
# Each is held within 20 um of its pin, Manhattan from the pin's centre to the register's
set pairs {}
set port_count 0
set unregistered {}
foreach entry [port_registers $block] {
    lassign $entry bterm registers
    set name [$bterm getName]
    incr port_count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [um [$box xCenter]]
    set pin_y [um [$box yCenter]]
    if {![llength $registers]} {
        lappend unregistered $name
    }
    foreach inst $registers {
        set cell [$inst getBBox]
        set distance [expr {abs([um [$cell xCenter]] - $pin_x) + abs([um [$cell yCenter]] - $pin_y)}]
        lappend pairs [list $distance $name [$inst getName]]
    }
}
set pairs [lsort -real -decreasing -index 0 $pairs]
set register_count [llength [lsort -unique [lmap pair $pairs { lindex $pair 2 }]]]
if {![llength $pairs]} {
    result port_registers 0 "no port register found on $port_count ctl_ and cache_ pins"
} else {
    set distances [lsort -real [lmap pair $pairs { lindex $pair 0 }]]
    set count [llength $distances]
    set median [lindex $distances [expr {int(ceil(0.5 * $count)) - 1}]]
    set upper_quartile [lindex $distances [expr {int(ceil(0.75 * $count)) - 1}]]
    set far {}
    foreach pair $pairs {
        lassign $pair distance port
        if {$distance <= 20.0} break
        lappend far [format "%s %.1f um" $port $distance]
    }
    lassign [lindex $pairs 0] worst worst_port worst_register
    result port_registers [expr {![llength $far]}] [format "%d registers on %d of %d ctl_ and cache_ pins, %d pins\
reached through logic alone; pin to register %.1f um median, %.1f um 75th percentile, worst %.1f um (%s to %s),\
%d over 20 um %s" $register_count [expr {$port_count - [llength $unregistered]}] $port_count [llength $unregistered] \
        $median $upper_quartile $worst $worst_port $worst_register [llength $far] [lrange $far 0 4]]
}

# ROUTING LAYERS
# The flow's settings keep signals on M7 and below; a routed design is held to it wire by wire
set settings {}
foreach script [glob flow/*.tcl] {
    set channel [open $script]
    set text [read $channel]
    close $channel
    foreach {-> top} [regexp -all -inline -- {(?:-signal|-clock) M\d+-(M\d+)} $text] {
        lappend settings $top
    }
    foreach {-> top} [regexp -all -inline -- {-top_routing_layer (M\d+)} $text] {
        lappend settings $top
    }
}
set layer_faults [lmap top [lsort -unique $settings] { if {$top in {M2 M3 M4 M5 M6 M7}} continue; set top }]
if {![llength $settings]} {
    lappend layer_faults "no routing layer setting found in flow/"
}
if {$stage eq "final"} {
    set channel [open $results_dir/6_final.def]
    set text [read $channel]
    close $channel
    regexp {\nNETS \d+ ;(.*?)\nEND NETS} $text -> nets
    set high [regexp -all -inline {(?:ROUTED|NEW) M[89]\M} $nets]
    if {[llength $high]} {
        lappend layer_faults "[llength $high] signal wire pieces on M8 or M9 in 6_final.def"
    }
}
result routing_layers [expr {![llength $layer_faults]}] \
    "signal layers up to [lsort -unique $settings] [lrange $layer_faults 0 4]"

puts "check_floorplan: $stage design, $failures failed"
exit [expr {$failures ? 1 : 0}]
