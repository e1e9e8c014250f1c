source flow/setup.tcl
set_thread_count 4

# The lines of a timing group, with the values of its cell_rise and cell_fall tables multiplied by factor
proc scale_delays {lines factor} {
    set scaled {}
    set delay 0
    set values 0
    foreach line $lines {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set delay 1
        }
        if {$delay && [string match *values(* $line]} {
            set values 1
        }
        if {$values} {
            set numbers [regexp -all -inline -indices {[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $line]
            foreach range [lreverse $numbers] {
                lassign $range first last
                set number [string range $line $first $last]
                set line [string replace $line $first $last [format %.3f [expr {$number * $factor}]]]
            }
            if {[string match *)\;* $line]} {
                set delay 0
                set values 0
            }
        }
        lappend scaled $line
    }
    return $scaled
}

# Each view is written in a session of its own, since with several corners loaded every timing view would get
# the slow clock-to-output
set view $env(VIEW)
set views $results_dir/views
file mkdir $views/work

read_db $results_dir/6_final.odb

# ABSTRACT
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    exit
}

# TIMING VIEW OF ONE CORNER
if {$view in [dict keys $corner_tags]} {
    set corner $view
    define_corners $corner
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/${design_name}_$corner.spef
    read_spef -corner $corner $views/${design_name}_$corner.spef

    # The model takes the functional constraints without the drivers' cells, since the parent brings its own
    # drivers, and a model that counted the clock port's driver would carry it into every arc
    set model_sdc $views/work/${design_name}_model.sdc
    set source [open $sdc_file]
    set target [open $model_sdc w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $target $line
        }
        if {[regexp {^set_timing_derate -(early|late) (\S+) -(cell|net)_delay$} $line -> side factor]} {
            dict lappend derates $side $factor
        }
    }
    close $source
    close $target
    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_sdc $func_sdc_file
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $views/${design_name}_$corner.spef

    # The macros have a typical Liberty only, so the slow and fast views time them at typical with the 10%
    # derate of the constraints
    set model $views/work/${design_name}_$corner.lib
    write_timing_model -corner $corner -library_name ${design_name}_$corner $model

    # The timing model leaves the derates out of its clock-to-output arcs, though its input checks carry them,
    # so its late and early arcs came out 5% short and long of the block's own timing at every corner. Every
    # output comes straight from a register, where one derate covers the launch clock and the data alike, so the
    # arcs are scaled by it: the early groups (those with an sdf_cond) by the early derate, the others by the late.
    dict for {side factors} $derates {
        if {[llength [lsort -unique -real $factors]] != 1} {
            error "views: the $side derates of cells and nets differ ($factors), so no one factor scales an arc"
        }
    }
    set early [lindex [dict get $derates early] 0]
    set late [lindex [dict get $derates late] 0]
    set source [open $model]
    set target [open $views/${design_name}_$corner.lib w]
    set group {}
    set depth 0
    while {[gets $source line] >= 0} {
        if {!$depth && ![regexp {^\s*timing\(\) \{} $line]} {
            puts $target $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} {
            continue
        }
        set text [join $group \n]
        if {[regexp {timing_type : (rising|falling)_edge;} $text]} {
            set group [scale_delays $group [expr {[string match *sdf_cond* $text] ? $early : $late}]]
        }
        puts $target [join $group \n]
        set group {}
    }
    close $source
    close $target
    exit
}

# CONSTRAINTS OF ONE MODE
# The port budgets count from the register nearest the mean clock arrival at every corner, so all corners are
# loaded with the final parasitics before the constraints are read
set mode $view
set mode_files [dict create func [list $sdc_file $func_sdc_file] shift [list $shift_sdc_file]]
set corners [dict keys $corner_tags]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_spef $views/${design_name}_typical.spef
set ::clock_tree_built 1
foreach file [dict get $mode_files $mode] {
    read_sdc $file
}
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views/work/${design_name}_$mode.sdc

# The written file gets the units that its numbers are in, and the phase window of reg_clk, which the numbers
# alone don't show
with_output_to_variable units { report_units }
regexp -line {^\s*time 1(\S+)} $units -> time_unit
regexp -line {^\s*capacitance 1(\S+)} $units -> capacitance_unit
set body [open $views/work/${design_name}_$mode.sdc]
set target [open $views/${design_name}_$mode.sdc w]
puts $target "# $design_name, $mode mode, resolved on the final layout"
puts $target "# Times are in $time_unit and capacitances in $capacitance_unit."
puts $target "# Port delays count from the clock arrival at the named register, the one nearest the mean arrival of"
puts $target "# its tree at every corner."
puts $target "# reg_clk rises 0 to 60 ps after clk at the block's pins. The window is constrained as the uncertainty"
puts $target "# between the two clocks below, so hold from clk to reg_clk and setup from reg_clk to clk carry 60 ps more"
puts $target "# than the other paths."
puts $target "set_units -time $time_unit -capacitance $capacitance_unit"
puts -nonewline $target [read $body]
close $body
close $target
