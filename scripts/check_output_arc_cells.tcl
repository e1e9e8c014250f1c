source [file join [file dirname [info script]] netlist_instances.tcl]

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scripts/check_output_arc_cells.tcl LIST_FILE NETLIST.v|LAYOUT.def .."
    exit 2
}
lassign $argv list_file
set paths [lrange $argv 1 end]

# Masters from the list that scripts/list_output_arc_cells.tcl writes
if {![file isfile $list_file]} {
    puts "check_output_arc_cells: FAIL no list $list_file"
    exit 1
}
set barred {}
foreach line [split [read_text $list_file] \n] {
    if {[regexp {^([A-Za-z_]\S*) } $line -> master]} {
        lappend barred $master
    }
}

set failed 0
foreach path $paths {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_output_arc_cells: FAIL $path is missing or empty"
        set failed 1
        continue
    }
    set text [read_text $path]
    if {[string match *.def $path]} {
        if {[catch {def_instances $text} instances]} {
            puts "check_output_arc_cells: FAIL $path: $instances"
            set failed 1
            continue
        }
    } elseif {[regexp {\mmodule\M} $text]} {
        set instances [verilog_instances $text]
    } else {
        puts "check_output_arc_cells: FAIL $path holds no module"
        set failed 1
        continue
    }
    if {![llength $instances]} {
        puts "check_output_arc_cells: FAIL $path holds no instance"
        set failed 1
        continue
    }

    # COUNT BY UNIT
    set by_unit [dict create]
    set by_master [dict create]
    set offenders {}
    foreach {name master} $instances {
        if {$master ni $barred} continue
        set plain [string trimleft $name \\]
        set unit [expr {[regexp {^(u_[^./]+)[./]} $plain -> prefix] ? $prefix : "top"}]
        dict incr by_unit $unit
        dict incr by_master $master
        lappend offenders $plain
    }
    set count [expr {[llength $instances] / 2}]
    if {[llength $offenders]} {
        set units [join [lmap {unit number} [lsort -stride 2 $by_unit] { string cat "$unit $number" }] ", "]
        set masters [join [lmap {master number} [lsort -stride 2 $by_master] { string cat "$master $number" }] ", "]
        puts "check_output_arc_cells: FAIL $path: [llength $offenders] of $count instances have an output-to-output arc"
        puts "  by unit: $units"
        puts "  by cell: $masters"
        puts "  such as [lindex $offenders 0]"
        set failed 1
    } else {
        puts "check_output_arc_cells: pass $path: none of $count instances is one of [llength $barred] cells with an output-to-output arc"
    }
}
exit $failed
