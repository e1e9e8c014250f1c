set withdrawn_shape 256x64
source [file join [file dirname [info script]] netlist_instances.tcl]

if {![llength $argv]} {
    puts stderr "usage: tclsh scripts/check_no_256x64.tcl NETLIST.v|LAYOUT.def .."
    exit 2
}

set failed 0
foreach path $argv {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "check_no_256x64: $path is missing or empty"
        set failed 1
        continue
    }
    set text [read_text $path]
    if {[string match *.def $path]} {
        if {[catch {def_instances $text} instances]} {
            puts "check_no_256x64: $path: $instances"
            set failed 1
            continue
        }
    } else {
        if {![regexp {\mmodule\M} $text]} {
            puts "check_no_256x64: $path holds no module"
            set failed 1
            continue
        }
        set instances [verilog_instances $text]
    }

    # COUNT
    set macros {}
    set offenders {}
    foreach {name master} $instances {
        if {[regexp {^fake(ram|regfile)} $master]} {
            dict incr macros $master
        }
        if {[string match *_$withdrawn_shape $master] || [string match *_${withdrawn_shape}_* $master]} {
            lappend offenders "$name ($master)"
        }
    }
    if {![llength $instances]} {
        puts "check_no_256x64: $path holds no instance"
        set failed 1
        continue
    }

    set summary [join [lmap {master count} [lsort -stride 2 $macros] {string cat "$master $count"}] ", "]
    if {[llength $offenders]} {
        puts "check_no_256x64: $path: FAIL, [llength $offenders] instance(s) of the withdrawn $withdrawn_shape shape"
        foreach offender $offenders {
            puts "  $offender"
        }
        set failed 1
    } else {
        puts "check_no_256x64: $path: pass, [expr {[llength $instances] / 2}] instances, macros: $summary"
    }
}
exit $failed
