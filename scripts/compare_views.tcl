source flow/setup.tcl
set_thread_count 4

set step $env(COMPARE_STEP)
set views $results_dir/views
set work $views/work
file mkdir $work

# Interpolation in the view's tables and the lumped load of its pins leave under 0.8 ps on all but three ports of
# the 2.0 layout, and at most 1.6 ps (hold from rst_n at the slow corner). A clock driver counted twice moves every
# arc by its delay (3 to 6 ps), a derate left out moves a clock-to-output arc by 5% of it (12 ps or more), and
# another corner's view moves one by 100 ps or more.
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

    # func holds scan_en at 0. shift leaves it free, so that its change around a capture pulse is timed.
    set cases [regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+.*\mscan_en\M.*$} $text]
    set values [lmap {line value} $cases { set value }]
    set wanted [dict get {func 0 shift {}} $mode]
    set held [expr {[llength $values] ? "holds scan_en at [join $values {, }]" : "leaves scan_en free"}]
    report_item [expr {$values eq $wanted}] \
        "$mode sdc $held, where $mode must [expr {$mode eq "func" ? "hold it at 0" : "leave it free"}]"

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

# PORT GROUPS
# The summary groups, in the order that they are reported, with the budget of the specification for each
proc port_group {port} {
    foreach prefix {ctl_ cache_ axi_} {
        if {[string match $prefix* $port]} {
            return $prefix
        }
    }
    if {$port in {rst_n reg_rst_n}} {
        return reset
    }
    if {[string match scan_* $port]} {
        return scan
    }
    error "compare_views: port $port belongs to no group"
}
set budgets {ctl_ 500 cache_ 445 axi_ 1000 reset 500 scan 500}

# Masters with an arc from one output pin to another, which the timing model writer leaves out, as
# scripts/list_output_arc_cells.tcl lists them from the kit
set output_arc_list $results_dir/output_arc_cells.txt
if {![file isfile $output_arc_list]} {
    error "compare_views: no list $output_arc_list of cells with an arc between outputs"
}
set handle [open $output_arc_list]
set output_arc_masters [regexp -all -inline -line {^[A-Za-z_]\S*} [read $handle]]
close $handle

# THE BLOCK'S OWN TIMING
# The signed-off functional constraints on the final database with this corner's parasitics. For every signal port
# and check the worst path is kept with the arrival that its port budget counts from: the reference register's
# clock arrival, with the pessimism removed between it and an output's launch clock (positive for setup, negative
# for hold).
if {$step eq "block"} {
    # Why a port has no timed path: a case value, no load, or a source that is no register
    proc untimed_reason {port direction} {
        set value [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
        if {$value ne "X"} {
            return "held at $value by case analysis in func mode"
        }
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        if {$direction eq "input"} {
            set loads [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]
            if {![llength $loads]} {
                return "unread, since no cell loads it"
            }
            return "its [llength $loads] loads ([lindex $loads 0]) reach no check and no output"
        }
        set chain {}
        while {[llength $chain] < 8} {
            set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
            if {![llength $drivers]} {
                return "undriven"
            }
            set instance [[lindex $drivers 0] getInst]
            set inputs [lmap iterm [$instance getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            lappend chain "[$instance getName] ([[$instance getMaster] getName])"
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
        set source [lindex $chain end]
        set through [lrange $chain 0 end-1]
        set text [expr {[llength $inputs] ? "reached from no register" : "constant"}]
        append text ", driven by $source"
        if {[llength $through]} {
            append text " through [join [lreverse $through] {, }]"
        }
        return $text
    }

    # Cells of the path whose master has an arc between outputs, in path order, with that arc where the path takes it
    proc output_arc_cells {path} {
        global output_arc_masters
        set cells {}
        set previous {}
        foreach point [$path points] {
            set pin [$point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set instance [$pin instance]
            set master [[$instance liberty_cell] name]
            set output [expr {[sta::pin_direction $pin] eq "output"}]
            if {$master in $output_arc_masters} {
                set name [get_full_name $instance]
                if {![dict exists $cells $name]} {
                    dict set cells $name [list $master {}]
                }
                if {$output && [llength $previous] && [lindex $previous 0] eq $name} {
                    dict set cells $name [list $master "[lindex $previous 1] to [$pin port_name]"]
                }
            }
            set previous [expr {$output ? [list [get_full_name $instance] [$pin port_name]] : {}}]
        }
        return [lmap {name cell} $cells { list $name {*}$cell }]
    }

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

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }

    # report_checks sets the format and digits that report_path_end keeps
    with_output_to_variable text {
        report_checks -group_path_count 1 -format full_clock_expanded -digits 3
    }

    set figures [open $block_figures w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction in {power ground} || $name in $clock_ports} {
            continue
        }
        if {$direction ni {input output}} {
            error "compare_views: $name is an $direction port, which the comparison does not time"
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {setup hold} {
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set record [dict create port $name group [port_group $name] direction $direction check $check]
            set paths [find_timing_paths $side $port -path_delay $delay]
            if {![llength $paths]} {
                dict set record untimed [untimed_reason $name $direction]
                puts $figures $record
                continue
            }
            set worst [lindex [lsort -real -index 0 [lmap path $paths { list [$path slack] $path }]] 0 1]
            if {$direction eq "input"} {
                with_output_to_variable text {
                    sta::report_path_end $worst
                }
                if {![regexp -line {^\s*\S+\s+(\S+)\s+clock (\S+) \((?:rise|fall) edge\)} $text -> edge clock]
                    || ![regexp -line {^\s*(\S+)\s+(\S+)\s+\S*\s*input external delay} $text -> budget arrival]} {
                    error "compare_views: no launch edge or input delay in the $check path of $name"
                }
                set reference [expr {$arrival - $budget - $edge}]
            } else {
                set clock [get_name [$worst target_clk]]
                set budget [sta::time_sta_ui [$worst margin]]
                set crpr [sta::time_sta_ui [$worst check_crpr]]
                set latency [sta::time_sta_ui [expr {[$worst target_clk_arrival] - [$worst target_clk_time]}]]
                set reference [expr {$latency + $crpr}]
            }
            dict set record clock $clock
            dict set record budget $budget
            dict set record reference $reference
            dict set record slack [sta::time_sta_ui [$worst slack]]
            dict set record cells [output_arc_cells $worst]
            puts $figures $record
        }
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

# Ports in the order of the summary groups, inputs first, each with its setup and hold
set handle [open $block_figures]
set compared {}
foreach figures [split [string trim [read $handle]] \n] {
    set group [lsearch -exact [dict keys $budgets] [dict get $figures group]]
    lappend compared [list $group [dict get $figures direction] [dict get $figures port] $figures]
}
close $handle
set compared [lmap entry [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -dictionary $compared]]] {
    lindex $entry 3
}]

# PORT DELAYS
# Setup and hold are timed in turn, with both sides of each delay set alike, since a delay added on a clock that
# the port already has moves both of its sides. A port that the block does not time gets a delay from every clock,
# so that any path of the view shows.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set view_slacks {}
foreach check {setup hold} {
    set checked [lmap figures $compared { if {[dict get $figures check] ne $check} continue; set figures }]
    foreach figures $checked {
        set port [dict get $figures port]
        set command [expr {[dict get $figures direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        if {[dict exists $figures untimed]} {
            set delays [concat {*}[lmap clock $clocks { list $clock 0.0 }]]
        } else {
            set budget [expr {$check eq "setup" ? [dict get $budgets [dict get $figures group]] : 0.0}]
            set reference [dict get $figures reference]
            set delay [expr {$command eq "set_input_delay" ? $budget + $reference : $budget - $reference}]
            set delays [list [dict get $figures clock] $delay]
        }
        set add {}
        foreach {clock delay} $delays {
            $command $delay -clock $clock {*}$add [get_ports $port]
            set add -add_delay
        }
    }

    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach figures $checked {
        set port [dict get $figures port]
        set side [expr {[dict get $figures direction] eq "input" ? "-from" : "-to"}]
        set slacks [lmap path [find_timing_paths $side [get_ports $port] -path_delay $delay] { sta::time_sta_ui [$path slack] }]
        dict set view_slacks [list $port $check] [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    }
    foreach clock $clocks {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
}

# COMPARISON
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
puts "compare_views: the clock ports [join $clock_ports {, }] start the clock of every arc and are not compared as signals"
set signal_ports [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set name
}]
foreach check {setup hold} {
    set recorded [lmap figures $compared { if {[dict get $figures check] ne $check} continue; dict get $figures port }]
    set missing [lmap port $signal_ports { if {$port in $recorded} continue; set port }]
    set extra [lmap port $recorded { if {$port in $signal_ports} continue; set port }]
    report_item [expr {![llength $missing] && ![llength $extra] && [llength $recorded] == [llength $signal_ports]}] \
        "$corner $check figures of the block cover [llength $recorded] of the view's [llength $signal_ports] signal ports, missing {[lrange $missing 0 4]}, unknown {[lrange $extra 0 4]}"
}

# Instance, master and the arc between outputs of each cell, or none
proc cell_text {cells} {
    if {![llength $cells]} {
        return none
    }
    return [join [lmap cell $cells {
        lassign $cell instance master arc
        string cat $instance " (" [join [concat $master [expr {$arc eq "" ? {} : [list $arc]}]] {, }] ")"
    }] {, }]
}

# ONE LINE A PORT AND CHECK
# Counts of each group, direction and check
proc count {key field {by 1}} {
    global groups
    if {![dict exists $groups $key]} {
        dict set groups $key {ports 0 compared 0 untimed 0 apart 0 failed 0 worst {}}
    }
    dict set groups $key $field [expr {[dict get $groups $key $field] + $by}]
}

set rows {}
set groups {}
foreach figures $compared {
    set port [dict get $figures port]
    set direction [dict get $figures direction]
    set check [dict get $figures check]
    set key [list [dict get $figures group] $direction $check]
    count $key ports
    set view_slack [dict get $view_slacks [list $port $check]]
    set view_text [expr {$view_slack eq "" ? "-" : [format %.2f $view_slack]}]
    if {[dict exists $figures untimed]} {
        set reason "no timed path in the block, [dict get $figures untimed]"
        set passed [expr {$view_slack eq ""}]
        report_item $passed "$corner $port $direction $check: $reason, [expr {$passed ? "none in the view either" : "the view times it at $view_text ps"}]"
        lappend rows [format "%-26s %-6s %-5s %7s %8s %8s %8s %7s  %s" $port $direction $check - - - $view_text - $reason]
        count $key untimed
        count $key failed [expr {!$passed}]
        continue
    }
    set budget [expr {$check eq "setup" ? [dict get $budgets [dict get $figures group]] : 0.0}]
    set block_budget [dict get $figures budget]
    set reference [dict get $figures reference]
    set block_slack [dict get $figures slack]
    set cells [cell_text [dict get $figures cells]]
    if {$view_slack eq ""} {
        report_item 0 [format "%s %s %s %s: the view has no such path, block %.2f ps, cells with an arc between outputs: %s" \
            $corner $port $direction $check $block_slack $cells]
        lappend rows [format "%-26s %-6s %-5s %7.1f %8.2f %8.2f %8s %7s  %s" $port $direction $check $budget $reference \
            $block_slack - - $cells]
        count $key failed
        continue
    }
    set apart [expr {$view_slack - $block_slack}]
    set passed [expr {abs($apart) <= $tolerance && abs($budget - $block_budget) < 0.01}]
    report_item $passed [format "%s %s %s %s: budget %.1f ps (block %.1f), block %.2f ps, view %.2f ps, apart %+.2f ps (at most %.1f), cells with an arc between outputs: %s" \
        $corner $port $direction $check $budget $block_budget $block_slack $view_slack $apart $tolerance $cells]
    lappend rows [format "%-26s %-6s %-5s %7.1f %8.2f %8.2f %8.2f %+7.2f  %s" $port $direction $check $budget $reference \
        $block_slack $view_slack $apart $cells]
    count $key compared
    count $key apart [expr {abs($apart) > $tolerance}]
    count $key failed [expr {!$passed}]
    set worst [dict get $groups $key worst]
    if {![llength $worst] || abs($apart) > abs([lindex $worst 0])} {
        dict set groups $key worst [list $apart $port]
    }
}

# SUMMARY BY GROUP
set summary {}
foreach group [dict keys $budgets] {
    foreach direction {input output} {
        foreach check {setup hold} {
            set key [list $group $direction $check]
            if {![dict exists $groups $key]} {
                continue
            }
            set counts [dict get $groups $key]
            set worst [dict get $counts worst]
            set worst_text [expr {[llength $worst] ? [format "worst %+.2f ps at %s" {*}$worst] : "none compared"}]
            set line [format "%s %s %s %s: %d ports, %d compared, %d without a timed path, %d apart by more than %.1f ps, %d failed, %s" \
                $corner $group $direction $check [dict get $counts ports] [dict get $counts compared] \
                [dict get $counts untimed] [dict get $counts apart] $tolerance [dict get $counts failed] $worst_text]
            puts "check_views: summary $line"
            lappend summary $line
        }
    }
}
set line "$corner all: [llength $compared] port checks, $failures failed"
puts "check_views: summary $line"
lappend summary $line

set table [open $table_file w]
puts $table "Liberty view of the $corner corner against the block's own timing on the final layout"
puts $table "Slacks in ps, apart is view minus block. Budgets count from the clock arrival that the block counts them from."
puts $table "Tolerance $tolerance ps. The last column names the cells on the block's worst path that have an arc between"
puts $table "outputs, with that arc where the path takes it, or why the block has no timed path."
puts $table ""
puts $table [format "%-26s %-6s %-5s %7s %8s %8s %8s %7s  %s" port dir check budget from block view apart cells]
puts $table [join $rows \n]
puts $table ""
puts $table [join $summary \n]
close $table
exit [expr {$failures ? 1 : 0}]
