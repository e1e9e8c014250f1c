source flow/setup.tcl

# The 48-tag level's pins are release 1.0's, so only another level's file is written here
if {$level eq "dumai_ats"} {
    error "scale_pin_positions: the level dumai_ats keeps the pin rectangles of release 1.0"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $results_dir/1_synth.v
link_design $design_name

# OUTLINES
# The level's die is drawn as the floorplan draws it, so that its tracks are the floorplan's
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width [expr {double([[[lindex [[ord::get_db] getLibs] 0] findSite $site] getWidth]) / $microns}]
set source_file [dict get $level_floorplans dumai_ats pin_file]
lassign [die_size [dict get $level_floorplans dumai_ats core_height] $site_width] source_width source_height
lassign [die_size $core_height $site_width] die_width die_height
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set block [ord::get_db_block]
set die [$block getDieArea]
proc dbu {value} {
    global microns
    return [expr {round($value * $microns)}]
}
set source_right [dbu $source_width]
set source_top [dbu $source_height]

# RELEASE 1.0 RECTANGLES
set source_pins {}
set handle [open $source_file]
foreach line [split [string trim [read $handle]] \n] {
    if {[string match #* $line]} continue
    lassign $line name layer left bottom right top
    dict set source_pins $name [list $layer [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
}
close $handle

# A case from tests/cases changes the rectangles as read, and its pins go to the stage folder, never to the flow's file
if {[info exists env(CHECK_CASE)]} {
    source $env(CHECK_CASE)
    set pin_file $results_dir/pin_positions_case.txt
}

# Each signal port of the design with its edge and its centre along that edge in release 1.0
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $source_pins $name]} {
        error "scale_pin_positions: $source_file has no rectangle for the port $name"
    }
    lassign [dict get $source_pins $name] layer left bottom right top
    if {$top == $source_top} {
        set edge north
        set along [expr {$left + $right}]
    } elseif {$bottom == 0} {
        set edge south
        set along [expr {$left + $right}]
    } elseif {$left == 0} {
        set edge west
        set along [expr {$bottom + $top}]
    } elseif {$right == $source_right} {
        set edge east
        set along [expr {$bottom + $top}]
    } else {
        error "scale_pin_positions: $name lies on no edge of release 1.0's die"
    }
    if {$along % 2} {
        error "scale_pin_positions: $name has no centre on the database grid"
    }
    dict lappend edges $edge [list $name $layer [expr {$along / 2}]]
}
set ports [tcl::mathop::+ {*}[lmap {edge pins} $edges { llength $pins }]]
if {$ports != [dict size $source_pins]} {
    error "scale_pin_positions: $source_file lists [dict size $source_pins] pins and the design has $ports signal ports"
}

# SPREAD ALONG EACH EDGE
# Each centre is scaled by the ratio of the edge lengths and put on the nearest track of its layer. A pin that
# then stands closer to the one before it on its layer than release 1.0's closest pair on that layer and edge
# moves on to the next track that keeps that pitch.
proc nearest_track {tracks value} {
    set index [lsearch -integer -sorted -bisect $tracks $value]
    set below [lindex $tracks [expr {max($index, 0)}]]
    set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    return [expr {$value - $below <= $above - $value ? $below : $above}]
}

proc first_track_from {tracks value} {
    set index [lsearch -integer -sorted -bisect $tracks [expr {$value - 1}]]
    return [lindex $tracks [expr {$index + 1}]]
}

# Track positions of a layer across a north or south edge (x), or along a west or east one (y)
proc layer_tracks {layer horizontal} {
    global block track_cache
    if {![info exists track_cache($layer,$horizontal)]} {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set track_cache($layer,$horizontal) [lsort -integer -unique [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]]
    }
    return $track_cache($layer,$horizontal)
}

set rectangles {}
dict for {edge pins} $edges {
    set horizontal [expr {$edge in {north south}}]
    set scale [expr {$horizontal ? double([$die dx]) / $source_right : double([$die dy]) / $source_top}]
    set pins [lsort -integer -index 2 $pins]

    # Release 1.0's closest pitch on each layer of the edge
    set closest {}
    set last {}
    foreach pin $pins {
        lassign $pin name layer centre
        if {[dict exists $last $layer]} {
            set pitch [expr {$centre - [dict get $last $layer]}]
            if {![dict exists $closest $layer] || $pitch < [dict get $closest $layer]} {
                dict set closest $layer $pitch
            }
        }
        dict set last $layer $centre
    }

    set placed {}
    set moved 0
    foreach pin $pins {
        lassign $pin name layer centre
        set tracks [layer_tracks $layer $horizontal]
        set target [nearest_track $tracks [expr {round($centre * $scale)}]]
        if {[dict exists $placed $layer] && [dict exists $closest $layer]} {
            lassign [dict get $placed $layer] before before_target
            set earliest [expr {$before_target + [dict get $closest $layer]}]
            if {$target < $earliest} {
                set scaled $target
                set target [first_track_from $tracks $earliest]
                incr moved
                puts [format "scale_pin_positions: %s %s %s moved %.3f um from %.3f to %.3f um, %.3f um after %s" \
                    $edge $layer $name [expr {double($target - $scaled) / $microns}] [expr {double($scaled) / $microns}] \
                    [expr {double($target) / $microns}] [expr {double($target - $before_target) / $microns}] $before]
            }
        }
        dict set placed $layer [list $name $target]
        dict set rectangles $name [list $edge $layer $centre $target]
    }
    puts [format "scale_pin_positions: %-5s %4d pins scaled by %.5f, %d moved on to keep the pitch, closest %s" \
        $edge [llength $pins] $scale $moved [join [lmap {layer pitch} $closest { format "%s %.3f um" $layer [expr {double($pitch) / $microns}] }] ", "]]
}

# RECTANGLES
# Each keeps release 1.0's layer, width and depth, with its outer side on the level's die edge
set faults {}
set rows {}
dict for {name entry} $rectangles {
    lassign $entry edge layer centre target
    lassign [dict get $source_pins $name] layer left bottom right top
    set shift [expr {$target - $centre}]
    switch $edge {
        north {
            set box [list [expr {$left + $shift}] [expr {[$die yMax] - ($top - $bottom)}] [expr {$right + $shift}] [$die yMax]]
        }
        south {
            set box [list [expr {$left + $shift}] $bottom [expr {$right + $shift}] $top]
        }
        west {
            set box [list $left [expr {$bottom + $shift}] $right [expr {$top + $shift}]]
        }
        east {
            set box [list [expr {[$die xMax] - ($right - $left)}] [expr {$bottom + $shift}] [$die xMax] [expr {$top + $shift}]]
        }
    }
    lassign $box new_left new_bottom new_right new_top
    if {$new_left < [$die xMin] || $new_bottom < [$die yMin] || $new_right > [$die xMax] || $new_top > [$die yMax]} {
        lappend faults "$name leaves the die"
    }
    lappend rows [list $name $layer {*}[lmap value $box { expr {double($value) / $microns} }]]
}

# Every edge keeps release 1.0's order of its pins. Release 1.0 stacks pins in pairs on two layers a few nm
# apart, as their tracks fall, so only pins at least one track apart there count as ordered.
dict for {edge pins} $edges {
    set horizontal [expr {$edge in {north south}}]
    set finest {}
    foreach layer [lsort -unique [lmap pin $pins { lindex $pin 1 }]] {
        set tracks [layer_tracks $layer $horizontal]
        lappend finest [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    }
    set finest [tcl::mathfunc::min {*}$finest]
    set pins [lsort -integer -index 2 $pins]
    set behind 0
    set furthest ""
    foreach pin $pins {
        lassign $pin name layer centre
        while {[lindex $pins $behind 2] <= $centre - $finest} {
            set target [lindex [dict get $rectangles [lindex $pins $behind 0]] 3]
            if {$furthest eq "" || $target > [lindex $furthest 1]} {
                set furthest [list [lindex $pins $behind 0] $target]
            }
            incr behind
        }
        if {$furthest ne "" && [lindex [dict get $rectangles $name] 3] < [lindex $furthest 1]} {
            lappend faults "$name passes [lindex $furthest 0] on the $edge edge"
        }
    }
}
if {[llength $faults]} {
    error "scale_pin_positions: [llength $faults] faults: [lrange $faults 0 9]"
}

set handle [open $pin_file w]
puts $handle [format "# generated by scripts/scale_pin_positions.tcl (make pin-positions LEVEL=%s) from %s, release 1.0's\
die of %.3f x %.3f um spread over %.3f x %.3f um" $level $source_file $source_width $source_height \
    [expr {double([$die dx]) / $microns}] [expr {double([$die dy]) / $microns}]]
puts $handle "# pin layer left bottom right top (um)"
foreach row [lsort -index 0 $rows] {
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" {*}$row]
}
close $handle
puts "scale_pin_positions: [llength $rows] signal pins written to $pin_file"
