# Writes the names of the cells in a DEF's COMPONENTS that another DEF lacks, fill and taps left out
lassign $argv start_def final_def listing
if {$listing eq ""} {
    puts "list_added_cells: FAIL usage: list_added_cells.tcl START_DEF FINAL_DEF LISTING"
    exit 1
}

proc components {path} {
    if {![file isfile $path]} {
        puts "list_added_cells: FAIL no file $path"
        exit 1
    }
    set names {}
    set inside 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s} $line]} {
                set inside 1
            }
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} break
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
            dict set names [string map {\\ ""} $name] $master
        }
    }
    close $channel
    if {!$inside || [dict size $names] == 0} {
        puts "list_added_cells: FAIL no components in $path"
        exit 1
    }
    return $names
}

set start [components $start_def]
set final [components $final_def]
set added {}
dict for {name master} $final {
    if {![dict exists $start $name]} {
        lappend added $name
    }
}
set channel [open $listing w]
puts $channel [join [lsort $added] \n]
close $channel
puts "list_added_cells: [llength $added] of [dict size $final] cells are not in $start_def"
