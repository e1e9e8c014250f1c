source tools/simulate.tcl
source tests/gates/cell_models.tcl

proc verdict {status message} {
    puts "reset_unknown: $status $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# The design is the RTL's file list or one netlist. The clock gate wrapper of the RTL instantiates a kit cell,
# so the cell models are read for both.
set work [lindex $argv 0]
set design [lrange $argv 1 end]
if {[llength $design] == 0} {
    verdict FAIL "usage: sim_reset_unknown.tcl WORK_FOLDER DESIGN_FILES..."
}
foreach file $design {
    if {![file isfile $file] || [file size $file] == 0} {
        verdict FAIL "no file $file"
    }
}
if {![info exists env(FLOW_HOME)]} {
    verdict FAIL "FLOW_HOME is not set, so the kit's cell models are not found"
}
# The clock runs at the core clock's period in the design file
source scripts/design_period.tcl
if {[catch {design_period_ns clk} period_ns]} {
    verdict FAIL $period_ns
}
set period_ps [expr {round($period_ns * 1000)}]

# The RTL takes the level's defines, such as its tag count. A netlist has them built in and ignores them.
if {[catch {design_defines rtl} defines]} {
    verdict FAIL $defines
}
set name [expr {[llength $design] == 1 ? [lindex $design 0] : "the RTL in [file dirname [lindex $design end]]"}]
set started [clock seconds]

# RUN FILES
file mkdir $work
write_cell_models $env(FLOW_HOME)/platforms/asap7/verilog/stdcell $work/asap7_cells.v
set arguments [open $work/sources.f w]
foreach line [list {*}[define_arguments $defines] $work/asap7_cells.v {*}[lsort [glob models/*.sv]] {*}$design \
        tests/reset/reset_unknown_tb.sv] {
    puts $arguments $line
}
close $arguments

# RUNS
# Every ready input low, so that no handshake clears a valid that reset left unknown, then every ready high
set failures {}
set samples 0
foreach readies {0 1} {
    set log $work/reset_unknown_readies$readies.log
    if {[catch {simulate reset_unknown_tb $work/sources.f $log [list +period_ps=$period_ps +idle_cycles=64 +readies=$readies]} status]} {
        verdict FAIL $status
    }
    set in [open $log]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set summary [lsearch -inline -regexp $lines {^\d+ control samples: }]
    if {![regexp {^(\d+) control samples: (\d+) unknown, (\d+) high in reset; (\d+) of (\d+) data output bits unknown at the end$} \
            $summary -> count unknown active data_unknown data_bits]} {
        verdict FAIL "the simulation with readies $readies ended with status $status and no result, see $log"
    }
    if {$unknown || $active} {
        set first [lsearch -inline -regexp $lines {^cycle \d+: }]
        puts $first
        lappend failures "readies $readies: $unknown samples unknown and $active high in reset, such as [regsub {^cycle (\d+): (\S+).*} $first {\2 at cycle \1}]"
        continue
    }
    if {$status != 0 || [lindex $lines end] ne "RESET UNKNOWN PASS" || [lsearch -regexp $lines {^ERROR}] >= 0} {
        lappend failures "readies $readies: the simulation ended with status $status, see $log"
        continue
    }
    incr samples $count
}

set seconds [expr {[clock seconds] - $started}]
if {[llength $failures]} {
    verdict FAIL "[join $failures {, }] in $name"
}
verdict PASS "$name ([define_text $defines]): 24 valid and ready bits known in $samples samples over two runs (readies low, readies high) from an unknown start, low in reset, at $period_ps ps, $seconds s"
