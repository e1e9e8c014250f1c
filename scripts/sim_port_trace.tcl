source tools/simulate.tcl
source tests/gates/cell_models.tcl
source scripts/design_period.tcl

proc verdict {status message} {
    puts "port_trace: $status $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# The bench runs inside port_trace_tb, which writes every port of the block except the clocks at each clk edge,
# as a line for each cycle in which a port changed. "record" runs the reference and keeps its traces with its
# port list and runs. "compare" runs the design in the same runs and compares each trace with the reference's.
set mode [lindex $argv 0]
if {$mode eq "record"} {
    set reference [lindex $argv 1]
    set work $reference
    set design [lrange $argv 2 end]
} elseif {$mode eq "compare"} {
    set reference [lindex $argv 1]
    set work [lindex $argv 2]
    set design [lrange $argv 3 end]
} else {
    verdict FAIL "usage: sim_port_trace.tcl record REFERENCE_FOLDER FILES... | compare REFERENCE_FOLDER WORK_FOLDER FILES..."
}
if {$reference eq "" || $work eq "" || [llength $design] == 0} {
    verdict FAIL "usage: sim_port_trace.tcl record REFERENCE_FOLDER FILES... | compare REFERENCE_FOLDER WORK_FOLDER FILES..."
}
if {$mode eq "compare" && [file normalize $work] eq [file normalize $reference]} {
    verdict FAIL "the design's runs would overwrite the reference in $reference"
}
foreach file [list {*}$design tb/dumai_ats_tb.sv tests/trace/port_trace_tb.sv [design_file]] {
    if {![file isfile $file]} {
        verdict FAIL "no file $file"
    }
}
if {![info exists env(FLOW_HOME)]} {
    verdict FAIL "FLOW_HOME is not set, so the kit's cell models are not found"
}

# DESIGN FILE
# The runs take the core clock's period from the design file, as the sign-off command's runs do
if {[catch {design_period_ns clk} period_ns]} {
    verdict FAIL $period_ns
}

# The design, the reference and the testbench are compiled with the level's defines, such as its tag count
if {[catch {design_defines rtl bench} defines]} {
    verdict FAIL $defines
}
set handle [open [design_file]]
set settings [json::json2dict [read $handle]]
close $handle
if {![dict exists $settings top] || ![dict exists $settings bench plusargs] || ![dict exists $settings clocks]} {
    verdict FAIL "[design_file] gives no top, bench runs or clocks"
}
set top [dict get $settings top]
set runs {}
foreach run [dict get $settings bench plusargs] {
    lappend runs [list [string map {+ "" " " _} $run] [list {*}$run +period_ns=$period_ns]]
}
if {[llength $runs] == 0} {
    verdict FAIL "[design_file] lists no bench runs"
}
set clocks {}
foreach clock [dict get $settings clocks] {
    if {![dict exists $clock port]} {
        verdict FAIL "[design_file] gives a clock without its port"
    }
    lappend clocks [dict get $clock port]
}

# PORT LIST
# Each port is declared alone with a numeric range or none, as in the RTL's top. Anything else stops the check.
proc port_list {files module} {
    set found {}
    foreach file $files {
        set handle [open $file]
        set text [read $handle]
        close $handle
        regsub -all {/\*.*?\*/} $text " " text
        regsub -all {//[^\n]*} $text "" text
        if {[regexp -indices "\\mmodule\\s+$module\\s*(?:import|#|\\()" $text start]} {
            lappend found $file [string range $text [lindex $start 0] end]
        }
    }
    if {[llength $found] != 2} {
        error "[expr {[llength $found] / 2}] files declare module $module"
    }
    lassign $found file text
    set end [string first "endmodule" $text]
    set text [string range $text 0 $end]
    set ports {}
    set declarations [regexp -all -inline -indices {\m(?:input|output|inout)\M} $text]
    foreach span $declarations {
        set rest [string range $text [lindex $span 0] end]
        if {![regexp {^(input|output|inout)\s+(?:(?:wire|logic|reg|var)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*([,;)])\s*(\S*)} \
                $rest -> direction high low name separator next]} {
            error "$file: port declaration not read: [string range [regsub -all {\s+} $rest " "] 0 60]"
        }
        if {$separator eq "," && ![regexp {^(input|output|inout)\M} $next]} {
            error "$file: port $name shares its declaration with another port"
        }
        if {$high eq ""} {
            set width 1
        } elseif {$low == 0} {
            set width [expr {$high + 1}]
        } else {
            error "$file: port $name is not numbered from bit 0"
        }
        lappend ports [list $direction $name $width]
    }
    if {[llength $ports] == 0} {
        error "$file: module $module declares no ports"
    }
    return $ports
}

# The monitor's state, and a function that returns the ports that changed, each as name=value. A value is hex
# unless a bit is unknown, and then binary after 'b, so that two values that differ never print alike.
proc write_monitor {file ports clocks} {
    set out [open $file w]
    puts $out "// Written by scripts/sim_port_trace.tcl from the port list of the design's top"
    foreach port $ports {
        lassign $port direction name width
        if {$name ni $clocks} {
            puts $out "logic \[[expr {$width - 1}]:0\] last_$name;"
        }
    }
    puts $out ""
    puts $out "function automatic string port_changes(bit every);"
    puts $out "  string line;"
    puts $out "  line = \"\";"
    foreach port $ports {
        lassign $port direction name width
        if {$name in $clocks} {
            continue
        }
        puts $out "  if (every || bench.dut.$name !== last_$name) begin"
        puts $out "    last_$name = bench.dut.$name;"
        puts $out "    if (\$isunknown(last_$name))"
        puts $out "      line = {line, \$sformatf(\" $name='b%b\", last_$name)};"
        puts $out "    else"
        puts $out "      line = {line, \$sformatf(\" $name=%h\", last_$name)};"
        puts $out "  end"
    }
    puts $out "  return line;"
    puts $out "endfunction"
    close $out
}

proc read_lines {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    return $lines
}

if {[catch {port_list $design $top} ports]} {
    verdict FAIL $ports
}
set traced 0
set port_bits 0
foreach port $ports {
    if {[lindex $port 1] ni $clocks} {
        incr traced
        incr port_bits [lindex $port 2]
    }
}

# REFERENCE
# A comparison takes the reference's ports, runs and defines as recorded, so that it never meets traces of other
# runs or of another tag count
if {$mode eq "compare"} {
    foreach file {ports.txt runs.txt defines.txt} {
        if {![file isfile $reference/$file]} {
            verdict FAIL "no file $reference/$file, so the reference was not recorded"
        }
    }
    if {[read_lines $reference/ports.txt] ne $ports} {
        verdict FAIL "the port list of $top differs from the reference's ($reference/ports.txt)"
    }
    set recorded {}
    foreach line [read_lines $reference/runs.txt] {
        lappend recorded [lrange $line 0 1]
    }
    if {$recorded ne $runs} {
        verdict FAIL "the runs or the period of [design_file] differ from those of the reference ($reference/runs.txt)"
    }
    set recorded_defines [read_lines $reference/defines.txt]
    if {$recorded_defines ne [list [define_text $defines]]} {
        verdict FAIL "[design_file] gives [define_text $defines], but the reference was recorded with\
            [join $recorded_defines] ($reference/defines.txt)"
    }
}

# RUN FILES
file mkdir $work
write_cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell $work/asap7_cells.v
write_monitor $work/port_trace_ports.svh $ports $clocks
set arguments [open $work/sources.f w]
foreach line [list {*}[define_arguments $defines] $work/asap7_cells.v {*}[lsort [glob models/*.sv]] {*}$design] {
    puts $arguments $line
}
puts $arguments +incdir+tb
puts $arguments +incdir+$work
puts $arguments tb/dumai_ats_tb.sv
puts $arguments tests/trace/port_trace_tb.sv
close $arguments

# A trace is whole when its first line holds every port at cycle 0 and its last line ends it
proc trace_end {trace traced} {
    if {![file isfile $trace] || [file size $trace] == 0} {
        return "no trace"
    }
    set handle [open $trace]
    gets $handle first
    set last $first
    while {[gets $handle line] >= 0} {
        set last $line
    }
    close $handle
    if {[lindex $first 0] ne "0" || [llength $first] != $traced + 1} {
        return "the trace does not begin with every port at cycle 0"
    }
    if {![regexp {^end (\d+)$} $last -> cycles] || $cycles == 0} {
        return "the trace ends early"
    }
    return $cycles
}

# RUNS
# A run that fails the bench is still compared when its trace is whole, so that the verdict shows where it moved
set ends {}
set bench_errors {}
set trace_errors {}
foreach run $runs {
    lassign $run name plusargs
    set log $work/$name.log
    set trace $work/$name.trace
    file delete $trace
    if {[catch {simulate port_trace_tb $work/sources.f $log [list {*}$plusargs +port_trace=$trace]} status]} {
        verdict FAIL $status
    }
    set lines [read_lines $log]
    if {$status != 0 || [lsearch -exact $lines "BENCH PASS"] < 0} {
        set first [lsearch -inline -regexp $lines {^BENCH ERROR}]
        dict set bench_errors $name [expr {$first eq "" ? "status $status, no BENCH PASS" : $first}]
    }
    set cycles [trace_end $trace $traced]
    if {[string is integer -strict $cycles]} {
        dict set ends $name $cycles
    } else {
        dict set trace_errors $name $cycles
    }
}

# RECORD
if {$mode eq "record"} {
    set failures {}
    foreach run $runs {
        set name [lindex $run 0]
        set problems {}
        foreach errors [list $trace_errors $bench_errors] {
            if {[dict exists $errors $name]} {
                lappend problems [dict get $errors $name]
            }
        }
        if {[llength $problems]} {
            lappend failures "$name: [join $problems {, }]"
        }
    }
    if {[llength $failures]} {
        verdict FAIL "reference [join $failures {; }] (logs in $work)"
    }
    set out [open $work/ports.txt w]
    puts $out [join $ports \n]
    close $out
    set out [open $work/runs.txt w]
    foreach run $runs {
        puts $out [list {*}$run [dict get $ends [lindex $run 0]]]
    }
    close $out
    set out [open $work/defines.txt w]
    puts $out [define_text $defines]
    close $out
    set total [tcl::mathop::+ {*}[dict values $ends]]
    verdict PASS "reference recorded in [llength $runs] runs with [define_text $defines], $total cycles of\
        $port_bits port bits ($traced ports)"
}

# COMPARISON
# Both traces are walked by cycle. The first difference is reported, and where it lies in unknown bits, also the
# first difference between known values, which is where a cycle has moved.
proc trace_line {line} {
    if {[regexp {^end (\d+)$} $line -> cycle]} {
        return [list $cycle 1 {}]
    }
    set values {}
    foreach field [lrange $line 1 end] {
        lassign [split $field =] port value
        dict set values $port $value
    }
    return [list [lindex $line 0] 0 $values]
}

# A value as hex, with x for a nibble that is wholly unknown and X for one that is partly so
proc shown {value} {
    if {[string range $value 0 1] ne "'b"} {
        return $value
    }
    set bits [string range $value 2 end]
    set bits [string repeat 0 [expr {(4 - [string length $bits] % 4) % 4}]]$bits
    set text ""
    for {set i 0} {$i < [string length $bits]} {incr i 4} {
        set nibble [string range $bits $i [expr {$i + 3}]]
        if {[regexp {^[01]+$} $nibble]} {
            append text [format %x [expr "0b$nibble"]]
        } elseif {[regexp {^[xz]+$} $nibble]} {
            append text x
        } else {
            append text X
        }
    }
    return $text
}

proc difference_text {cycle differing} {
    set text "at cycle $cycle: [lindex $differing 0]"
    if {[llength $differing] > 1} {
        append text " and [expr {[llength $differing] - 1}] more ports"
    }
    return $text
}

proc first_difference {reference_trace design_trace ports reference_end design_end} {
    set reference_handle [open $reference_trace]
    set design_handle [open $design_trace]
    set reference_values {}
    set design_values {}
    set first ""
    set known ""

    # Outputs are named ahead of inputs, since the bench's drives follow the outputs
    set ordered [concat [lsearch -all -inline -exact -index 0 $ports output] \
        [lsearch -all -inline -not -exact -index 0 $ports output]]
    set reference_read [gets $reference_handle reference_line]
    set design_read [gets $design_handle design_line]
    while {$reference_read >= 0 && $design_read >= 0} {
        if {$first eq "" && $reference_line eq $design_line} {
            set changes [lindex [trace_line $reference_line] 2]
            set reference_values [dict merge $reference_values $changes]
            set design_values $reference_values
            set reference_read [gets $reference_handle reference_line]
            set design_read [gets $design_handle design_line]
            continue
        }
        lassign [trace_line $reference_line] reference_cycle reference_ended reference_changes
        lassign [trace_line $design_line] design_cycle design_ended design_changes
        set cycle [expr {min($reference_cycle, $design_cycle)}]
        if {($reference_ended && $reference_cycle == $cycle) || ($design_ended && $design_cycle == $cycle)} {
            if {$reference_end != $design_end} {
                set ending "the trace ends at cycle $design_end against $reference_end of the reference"
                set first [expr {$first eq "" ? $ending : "$first, $ending"}]
            }
            break
        }
        set changed {}
        if {$reference_cycle == $cycle} {
            set reference_values [dict merge $reference_values $reference_changes]
            set changed [dict keys $reference_changes]
            set reference_read [gets $reference_handle reference_line]
        }
        if {$design_cycle == $cycle} {
            set design_values [dict merge $design_values $design_changes]
            lappend changed {*}[dict keys $design_changes]
            set design_read [gets $design_handle design_line]
        }
        set differing {}
        set known_differing {}
        foreach port $ordered {
            set name [lindex $port 1]
            if {$name ni $changed} {
                continue
            }
            set reference_value [expr {[dict exists $reference_values $name] ? [dict get $reference_values $name] : "none"}]
            set design_value [expr {[dict exists $design_values $name] ? [dict get $design_values $name] : "none"}]
            if {$reference_value ne $design_value} {
                set text "$name [shown $design_value] against [shown $reference_value]"
                lappend differing $text
                if {[string is xdigit -strict $reference_value] && [string is xdigit -strict $design_value]} {
                    lappend known_differing $text
                }
            }
        }
        if {$first eq "" && [llength $differing]} {
            set first "first difference [difference_text $cycle $differing]"
        }
        if {[llength $known_differing]} {
            set known [difference_text $cycle $known_differing]
            break
        }
    }
    close $reference_handle
    close $design_handle
    if {$first eq "" && $reference_read != $design_read} {
        set first "the trace ends at cycle $design_end against $reference_end of the reference"
    }
    if {$known ne "" && ![string match "*$known" $first]} {
        append first ", in known values first $known"
    }
    return $first
}

set failures {}
set compared 0
foreach line [read_lines $reference/runs.txt] {
    lassign $line name plusargs reference_cycles
    set problems {}
    set reference_trace $reference/$name.trace
    set check [trace_end $reference_trace $traced]
    if {$check ne $reference_cycles} {
        lappend problems "reference: [expr {[string is integer -strict $check] ? "ends at $check, not $reference_cycles" : $check}]"
    } elseif {[dict exists $ends $name]} {
        set difference [first_difference $reference_trace $work/$name.trace $ports $reference_cycles [dict get $ends $name]]
        if {$difference ne ""} {
            lappend problems $difference
        } else {
            incr compared $reference_cycles
        }
    } else {
        lappend problems [dict get $trace_errors $name]
    }
    if {[dict exists $bench_errors $name]} {
        lappend problems "bench: [dict get $bench_errors $name]"
    }
    if {[llength $problems]} {
        lappend failures "$name: [join $problems {, }]"
    }
}
if {[llength $failures]} {
    verdict FAIL "[join $failures {; }] (traces in $work and $reference)"
}
verdict PASS "every port equal to the reference in [llength $runs] runs with [define_text $defines], $compared cycles\
    of $port_bits port bits ($traced ports, the clocks left out)"
