source flow/setup.tcl
set_thread_count 4

set step $env(COMPARE_STEP)
set views $results_dir/views
set work $views/work
file mkdir $work

# The compared paths: the worst port of each group, by the block's own slack
set rows {
    {ctl_ input setup}
    {ctl_ input hold}
    {cache_ output setup}
    {cache_ output hold}
    {axi_ input setup}
    {axi_ output setup}
}

# Interpolation in the view's tables and the lumped load of its pins leave well under 1 ps. A clock driver
# counted twice moves every arc by its delay (3 to 6 ps), a derate left out moves a clock-to-output arc by 5%
# of it (12 ps or more), and another corner's view moves one by 100 ps or more.
set tolerance 2.0

set failures 0
proc report_item {passed text} {
    global failures
    puts "check_views: [expr {$passed ? "pass" : "FAIL"}] $text"
    if {!$passed} {
        incr failures
    }
}

# SDC READ-BACK
# The file must read on its own at the integrator's, so it may source nothing and name no file of this machine
if {$step eq "sdc"} {
    set mode $env(VIEW_MODE)
    set file $views/${design_name}_$mode.sdc
    if {[info exists env(CHECK_CASE)]} {
        source $env(CHECK_CASE)
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set sourced [regexp -all -line {^\s*source\M} $text]
    report_item [expr {$sourced == 0}] "$mode sdc sources $sourced files"
    set paths [regexp -all -inline -line {(?:^|[\s\{\["])((?:/|~/|\./|\.\./)[^\s\}\]"]*)} $text]
    set paths [lsort -unique [lmap {match path} $paths { set path }]]
    report_item [expr {![llength $paths]}] "$mode sdc names [llength $paths] file paths [lrange $paths 0 2]"

    # The reg_clk window shows as 60 ps more uncertainty for hold from clk and for setup into clk
    foreach {from to side} {clk reg_clk hold reg_clk clk setup} {
        set within [regexp -inline -line "^set_clock_uncertainty -$side (\\S+) $from\$" $text]
        set between [regexp -all -inline -line \
            "^set_clock_uncertainty -\\S+_from \\\[get_clocks \\{$from\\}\\\] -\\S+_to \\\[get_clocks \\{$to\\}\\\] +-$side (\\S+)\$" $text]
        set values [lsort -unique -real [lmap {line value} $between { set value }]]
        set passed [expr {[llength $within] == 2 && [llength $between] == 8 && [llength $values] == 1
            && abs([lindex $values 0] - [lindex $within 1] - 60.0) < 0.01}]
        report_item $passed "$mode sdc $side uncertainty from $from to $to is {$values} against {[lindex $within 1]} within $from"
    }

    set case [expr {$mode eq "shift" ? 1 : 0}]
    set held [regexp -line "^set_case_analysis $case \\\[get_ports \\{scan_en\\}\\\]\$" $text]
    report_item $held "$mode sdc holds scan_en at $case"

    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
    read_verilog $views/$design_name.v
    link_design $design_name
    with_output_to_variable messages {
        set failed [catch {read_sdc $file} error]
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    report_item [expr {!$failed && ![llength $warnings]}] \
        "$mode sdc reads back on the netlist and Liberty alone with [llength $warnings] warnings {[lindex $warnings 0]} {$error}"
    with_output_to_variable unconstrained { check_setup -verbose }
    set gaps [regexp -all -inline -line {^Warning: .*$} $unconstrained]
    report_item [expr {![llength $gaps]}] "$mode sdc leaves [llength $gaps] gaps in check_setup {[lindex $gaps 0]}"

    # The numbers must be in the units of the session and of the flow's own constraints
    with_output_to_variable units { report_units }
    regexp -line {^\s*time 1(\S+)} $units -> time_unit
    regexp -line {^\s*capacitance 1(\S+)} $units -> capacitance_unit
    set stated [regexp -line {^set_units -time (\S+) -capacitance (\S+)$} $text -> stated_time stated_capacitance]
    report_item [expr {$stated && $stated_time eq $time_unit && $stated_capacitance eq $capacitance_unit}] \
        "$mode sdc states its units as [expr {$stated ? "$stated_time and $stated_capacitance" : "nothing"}], the libraries use $time_unit and $capacitance_unit"
    set handle [open [expr {$mode eq "shift" ? $shift_sdc_file : $sdc_file}]]
    regexp -line {^create_clock -name clk -period (\S+) } [read $handle] -> flow_period
    close $handle
    set period [expr {$failed ? 0.0 : [get_property [get_clocks clk] period]}]
    report_item [expr {abs($period - $flow_period) < 0.001}] \
        "$mode sdc reads back a clk period of $period against $flow_period in the flow's constraints"
    exit [expr {$failures ? 1 : 0}]
}

set corner $env(VIEW_CORNER)
set block_figures $work/compare_${corner}_block.txt

# THE BLOCK'S OWN TIMING
# The signed-off functional constraints on the final database with this corner's parasitics. For each path the
# arrival that its port budget counts from is kept: the reference register's clock arrival, with the pessimism
# removed between it and an output's launch clock (positive for setup, negative for hold).
if {$step eq "block"} {
    read_db $results_dir/6_final.odb
    define_corners $corner
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $views/${design_name}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_sdc $func_sdc_file
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $views/${design_name}_$corner.spef

    set figures [open $block_figures w]
    foreach row $rows {
        lassign $row prefix direction check
        set ports [get_ports $prefix* -filter "direction == $direction"]
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set worst [lindex [lsort -real -index 0 [lmap path [find_timing_paths $side $ports -path_delay $delay \
            -group_path_count 100] { list [$path slack] $path }]] 0 1]
        set pin [expr {$direction eq "input" ? [$worst startpoint] : [$worst endpoint]}]
        set port [get_full_name $pin]
        if {$direction eq "input"} {
            with_output_to_variable text {
                report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 3
            }
            regexp -line {^\s*\S+\s+(\S+)\s+clock (\S+) \((?:rise|fall) edge\)} $text -> edge clock
            regexp -line {^\s*(\S+)\s+(\S+)\s+\S*\s*input external delay} $text -> budget arrival
            set reference [expr {$arrival - $budget - $edge}]
        } else {
            set clock [get_name [$worst target_clk]]
            set budget [sta::time_sta_ui [$worst margin]]
            set crpr [sta::time_sta_ui [$worst check_crpr]]
            set latency [sta::time_sta_ui [expr {[$worst target_clk_arrival] - [$worst target_clk_time]}]]
            set reference [expr {$latency + $crpr}]
        }
        set slack [sta::time_sta_ui [$worst slack]]
        puts $figures [list $prefix $direction $check $port $clock $budget $reference $slack]
    }
    close $figures
    exit
}

# THE VIEW IN A ONE-INSTANCE TOP
# The parent applies the budgets of the specification from the clock edge at the block's pins, shifted by the
# arrival that the block counts each one from, with the drivers and loads of the locked limits. The view's arcs
# already carry the block's derates, so the parent sets none.
set view_liberty $views/${design_name}_$corner.lib
set table_file $views/compare_$corner.txt
if {[info exists env(CHECK_CASE)]} {
    set table_file $work/case_compare_$corner.txt
    source $env(CHECK_CASE)
}
set budgets {ctl_ 500 cache_ 445 axi_ 1000}
set driver BUFx4_ASAP7_75t_L
set loads {ctl_ 6 cache_ 3 axi_ 5 scan_out 5}

read_liberty [lsearch -inline -glob [corner_libs $corner] *INVBUF_LVT*]
read_liberty $view_liberty

set netlist [open $views/$design_name.v]
set declarations {}
while {[gets $netlist line] >= 0 && ![regexp {^\s*wire\M} $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    }
}
close $netlist
set wrapper [open $work/compare_top.v w]
puts $wrapper "module ${design_name}_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
foreach port $declarations {
    puts $wrapper "    [join $port { }];"
}
puts $wrapper "    $design_name u_block ([join [lmap port $declarations { string cat . [lindex $port 2] ( [lindex $port 2] ) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/compare_top.v
link_design ${design_name}_top

# The period is the flow's own, read from its constraints
set handle [open $sdc_file]
if {![regexp -line {^create_clock -name clk -period (\S+) } [read $handle] -> flow_period]} {
    error "compare_views: $sdc_file creates no clk"
}
close $handle
create_clock -name clk -period $flow_period [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -from clk -to reg_clk -hold 68
set_clock_uncertainty -from reg_clk -to clk -setup 93
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
dict for {prefix load} $loads {
    set_load $load [get_ports $prefix* -filter "direction == output"]
}

set handle [open $block_figures]
set compared [split [string trim [read $handle]] \n]
close $handle
foreach figures $compared {
    lassign $figures prefix direction check port clock block_budget reference
    set budget [expr {$check eq "setup" ? [dict get $budgets $prefix] : 0.0}]
    set side [expr {$check eq "setup" ? "-max" : "-min"}]
    if {$direction eq "input"} {
        set_input_delay [expr {$budget + $reference}] -clock $clock $side [get_ports $port]
    } else {
        set_output_delay [expr {$budget - $reference}] -clock $clock $side [get_ports $port]
    }
}

set table [open $table_file w]
puts $table "Liberty view of the $corner corner against the block's own timing on the final layout"
puts $table "Slacks in ps. Budgets count from the clock arrival that the block counts them from. Tolerance $tolerance ps."
puts $table ""
puts $table [format "%-24s %-6s %-5s %7s %8s %8s %8s %7s" port dir check budget from block view apart]
foreach figures $compared {
    lassign $figures prefix direction check port clock block_budget reference block_slack
    set budget [expr {$check eq "setup" ? [dict get $budgets $prefix] : 0.0}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 100]
    if {![llength $paths]} {
        report_item 0 "$corner $port $direction $check: the view has no such path"
        continue
    }
    set view_slack [tcl::mathfunc::min {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
    set apart [expr {$view_slack - $block_slack}]
    set passed [expr {abs($apart) <= $tolerance && abs($budget - $block_budget) < 0.01}]
    puts $table [format "%-24s %-6s %-5s %7.1f %8.2f %8.2f %8.2f %7.2f" $port $direction $check $budget $reference \
        $block_slack $view_slack $apart]
    report_item $passed [format "%s %s %s %s: budget %.1f ps (block %.1f), block %.2f ps, view %.2f ps, apart %.2f ps (at most %.1f)" \
        $corner $port $direction $check $budget $block_budget $block_slack $view_slack $apart $tolerance]
}
close $table
exit [expr {$failures ? 1 : 0}]
