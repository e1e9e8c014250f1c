# Cells of the flow's Liberty with a timing arc from one output to another. The timing model writer drops such
# arcs (a full adder's CON to SN), so a port path through one reads optimistic in the hand-off views.
source flow/setup.tcl

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/list_output_arc_cells.tcl LIST_FILE"
    exit 2
}
set list_file [lindex $argv 0]

proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

# Timing arcs of each cell as {cell to from} triples, with each cell's output pins
proc output_arcs {text} {
    set found {}
    set cell ""
    set pin ""
    set depth 0
    set timing_depth -1
    set outputs [dict create]
    set arcs {}
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set outputs $cell {}
        } elseif {[regexp {^\s*(?:pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set timing_depth $depth
        } elseif {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction] && $timing_depth < 0} {
            if {$direction eq "output" && $cell ne ""} {
                dict lappend outputs $cell $pin
            }
        } elseif {$timing_depth >= 0 && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
            foreach from $related {
                lappend arcs [list $cell $pin $from]
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$timing_depth >= 0 && $depth <= $timing_depth} {
            set timing_depth -1
        }
    }
    foreach arc [lsort -unique $arcs] {
        lassign $arc cell to from
        if {$from in [dict get $outputs $cell]} {
            lappend found $arc
        }
    }
    return [list [dict size $outputs] $found]
}

# EVERY CORNER'S CELL SETS
set arcs [dict create]
set corners [dict keys $corner_tags]
set files 0
set cells 0
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        if {![file isfile $lib]} {
            puts "list_output_arc_cells: FAIL no file $lib"
            exit 1
        }
        lassign [output_arcs [read_liberty_text $lib]] count found
        if {!$count} {
            puts "list_output_arc_cells: FAIL no cell read from $lib"
            exit 1
        }
        incr files
        incr cells $count
        foreach arc $found {
            lassign $arc cell to from
            dict lappend arcs $cell "$from>$to:$corner"
        }
    }
}

# One line a cell: its output-to-output arcs, each with the corners that have it
set handle [open $list_file.new w]
puts $handle "# Cells with a timing arc between two outputs, from [llength $corners] corners' Liberty"
puts $handle "# Written by scripts/list_output_arc_cells.tcl"
foreach cell [lsort [dict keys $arcs]] {
    set by_arc [dict create]
    foreach entry [dict get $arcs $cell] {
        lassign [split $entry :] arc corner
        dict lappend by_arc $arc $corner
    }
    set text [lmap arc [lsort [dict keys $by_arc]] { string cat $arc " (" [join [lsort -unique [dict get $by_arc $arc]] ,] ")" }]
    puts $handle "$cell [join $text {, }]"
}
close $handle
file rename -force $list_file.new $list_file
puts "list_output_arc_cells: [dict size $arcs] cells with an output-to-output arc among $cells cells of $files files, in $list_file"
