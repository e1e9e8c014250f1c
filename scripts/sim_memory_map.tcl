source tools/simulate.tcl
source tests/gates/cell_models.tcl

proc verdict {status message} {
    puts "memory_map: $status $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# The testbench runs inside memory_map_tb, which checks every write into the ten macros against the memory map.
# It reaches inside the design, so it runs here and not among the sign-off command's runs. Each run must write
# every macro, or the check of that macro fails. RUNS is a list of runs, each given by its plusargs. BENCH_DIR
# names another testbench folder, such as the patched copy of a later release.
set work [lindex $argv 0]
set runs [lindex $argv 1]
set design [lrange $argv 2 end]
if {$work eq "" || [llength $runs] == 0 || [llength $design] == 0} {
    verdict FAIL "usage: sim_memory_map.tcl WORK_FOLDER RUNS DESIGN_FILES..."
}
set bench [expr {[info exists env(BENCH_DIR)] ? $env(BENCH_DIR) : "tb"}]
foreach file [list {*}$design $bench/dumai_ats_tb.sv $bench/memory_map_tb.sv $bench/memory_map.sv] {
    if {![file isfile $file]} {
        verdict FAIL "no file $file"
    }
}
if {![info exists env(FLOW_HOME)]} {
    verdict FAIL "FLOW_HOME is not set, so the kit's cell models are not found"
}

# The runs take the core clock's period from the design file, as the sign-off command's runs do
source scripts/design_period.tcl
if {[catch {design_period_ns clk} period_ns]} {
    verdict FAIL $period_ns
}

# The RTL and the testbench are compiled together with the level's defines, such as its tag count
if {[catch {design_defines rtl bench} defines]} {
    verdict FAIL $defines
}

# RUN FILES
file mkdir $work
write_cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell $work/asap7_cells.v
set arguments [open $work/sources.f w]
foreach line [list {*}[define_arguments $defines] $work/asap7_cells.v {*}[lsort [glob models/*.sv]] {*}$design] {
    puts $arguments $line
}
puts $arguments +incdir+$bench
puts $arguments $bench/dumai_ats_tb.sv
puts $arguments $bench/memory_map_tb.sv
close $arguments

# RUNS
set failures {}
set summaries {}
foreach run $runs {
    set name [string map {+ "" " " _} $run]
    set log $work/$name.log
    if {[catch {simulate memory_map_tb $work/sources.f $log [list {*}$run +period_ns=$period_ns]} status]} {
        verdict FAIL $status
    }
    set in [open $log]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set summary [lsearch -inline -regexp $lines {^memory map: fragment writes }]
    if {$status != 0 || $summary eq "" || [lsearch -exact $lines "BENCH PASS"] < 0} {
        set first [lsearch -inline -regexp $lines {^BENCH ERROR}]
        lappend failures "$name: [expr {$first eq "" ? "status $status, no result" : $first}]"
        continue
    }
    regexp {(\d+) requests judged} $summary -> judged
    lappend summaries "$name $judged"
}
if {[llength $failures]} {
    verdict FAIL "[join $failures {; }] (logs in $work)"
}
verdict PASS "every macro write matched the memory map in [llength $runs] runs with [define_text $defines] (requests\
    judged: [join $summaries {, }])"
