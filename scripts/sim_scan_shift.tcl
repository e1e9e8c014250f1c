source tools/simulate.tcl
source tests/gates/cell_models.tcl

proc verdict {status message} {
    puts "scan_shift: $status $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {[llength $argv] != 3} {
    verdict FAIL "usage: sim_scan_shift.tcl WORK_FOLDER NETLIST CHAIN_FILE"
}
lassign $argv work netlist chain_file
foreach file [list $netlist $chain_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        verdict FAIL "no file $file"
    }
}
if {![info exists env(FLOW_HOME)]} {
    verdict FAIL "FLOW_HOME is not set, so the kit's cell models are not found"
}
set started [clock seconds]

# CHAIN FILE
# A chain line gives its number and length among other fields, and its flops follow one a line from scan_in to
# scan_out
set chain_count 16
set chains [dict create]
set chain -1
set line_number 0
set in [open $chain_file]
while {[gets $in line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) (.*)$} $line -> number fields]} {
        if {![regexp {(?:^| )length (\d+)(?: |$)} $fields -> length]} {
            verdict FAIL "chain $number has no length in $chain_file line $line_number"
        }
        if {$number != $chain + 1} {
            verdict FAIL "chain $number follows chain $chain in $chain_file line $line_number"
        }
        set chain $number
        dict set chains $chain [dict create length $length flops {}]
    } elseif {$chain >= 0 && [regexp {^  (\S+)$} $line -> name]} {
        dict with chains $chain {
            lappend flops [string map {\\[ [ \\] ]} $name]
        }
    } else {
        verdict FAIL "unparsed line $line_number of $chain_file: $line"
    }
}
close $in
if {[dict size $chains] != $chain_count} {
    verdict FAIL "[dict size $chains] chains in $chain_file, $chain_count expected"
}
dict for {chain record} $chains {
    set listed [llength [dict get $record flops]]
    if {[dict get $record length] == 0 || $listed == 0} {
        verdict FAIL "chain $chain has length 0"
    }
    if {$listed != [dict get $record length]} {
        verdict FAIL "chain $chain lists $listed flops for length [dict get $record length]"
    }
}

# SCAN FLOPS OF THE NETLIST
# Every scan flop must be on exactly one chain, and every flop of the file must be a scan flop
set scan_flops [dict create]
set clock_gates {}
set in [open $netlist]
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(SDF|ICG)\w+\s+\\?(\S+)\s*\(} $line -> kind name]} {
        if {$kind eq "SDF"} {
            dict set scan_flops $name 0
        } else {
            lappend clock_gates $name
        }
    }
}
close $in
dict for {chain record} $chains {
    foreach flop [dict get $record flops] {
        if {![dict exists $scan_flops $flop]} {
            verdict FAIL "chain $chain holds $flop, which is no scan flop of $netlist"
        }
        if {[dict get $scan_flops $flop]} {
            verdict FAIL "$flop is on two chains"
        }
        dict set scan_flops $flop 1
    }
}
set off_chain [dict keys [dict filter $scan_flops value 0]]
if {[llength $off_chain]} {
    verdict FAIL "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

# RUN FILES
file mkdir $work
set probes [open $work/netlist_probes.svh w]
puts $probes "task automatic check_flops();"
dict for {chain record} $chains {
    set position 0
    foreach flop [dict get $record flops] {
        puts $probes "  check_flop($chain, $position, dut.\\$flop .QN);"
        incr position
    }
}
puts $probes "endtask\n"
puts $probes "task automatic check_gates(logic level, int cycle);"
foreach gate $clock_gates {
    puts $probes "  check_gate(level, cycle, dut.\\$gate .GCLK, \"$gate\");"
}
puts $probes "endtask"
close $probes

write_cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell $work/asap7_cells.v

set arguments [open $work/sources.f w]
puts $arguments "+incdir+$work"
foreach file [list $work/asap7_cells.v {*}[lsort [glob models/*.sv]] $netlist tests/scan/scan_shift_tb.sv] {
    puts $arguments $file
}
close $arguments

set plusargs {+period_ps=10000 +seed=1}
dict for {chain record} $chains {
    lappend plusargs +length$chain=[dict get $record length]
}

# SHIFT
set log $work/scan_shift.log
if {[catch {simulate scan_shift_tb $work/sources.f $log $plusargs} status]} {
    verdict FAIL $status
}

# RESULTS
# The testbench prints a line for each chain and one for the clock gates, and the failed lines go above the verdict
set in [open $log]
set lines [split [string trimright [read $in]] \n]
close $in
set failures {}
set chains_reported 0
foreach line $lines {
    if {[regexp {^chain (\d+) length \d+: (\d+) bits checked at scan_out, (\d+) mismatches \(first at cycle (-?\d+)\), (\d+) flops checked in order, (\d+) wrong \(first at position (-?\d+)\)$} \
            $line -> chain bits mismatches first_cycle flops wrong first_position]} {
        incr chains_reported
        if {$mismatches || $wrong} {
            puts $line
            lappend failures "chain $chain ($mismatches of $bits bits wrong at scan_out from cycle $first_cycle, $wrong of $flops flops from position $first_position)"
        }
    }
}

set gates_reported [regexp {^clock gates: (\d+) samples over (\d+) cycles, (\d+) wrong$} \
    [lsearch -inline -regexp $lines {^clock gates: }] -> gate_samples cycles gates_wrong]
if {$gates_reported && $gates_wrong} {
    set first_gate [lsearch -inline -regexp $lines {^cycle \d+: clock gate }]
    puts $first_gate
    regexp {clock gate (\S+)} $first_gate -> gate
    set failures [linsert $failures 0 "$gates_wrong of $gate_samples clock gate samples wrong, such as $gate"]
}

set seconds [expr {[clock seconds] - $started}]
if {[llength $failures]} {
    set shown [lrange $failures 0 2]
    if {[llength $failures] > 3} {
        lappend shown "[expr {[llength $failures] - 3}] more"
    }
    verdict FAIL "[join $shown {, }] in $netlist, see $log"
}
set complete [expr {$gates_reported && $chains_reported == $chain_count && $gate_samples == 2 * $cycles * [llength $clock_gates]}]
if {$status != 0 || !$complete || [lindex $lines end] ne "SCAN SHIFT PASS cycles $cycles" || [lsearch -regexp $lines {^ERROR}] >= 0} {
    verdict FAIL "the simulation ended with status $status and no full result, see $log"
}
verdict PASS "$chain_count chains, [dict size $scan_flops] flops and [llength $clock_gates] clock gates of $netlist, $cycles shift cycles, every bit at scan_out and every flop in the order of $chain_file, $seconds s"
