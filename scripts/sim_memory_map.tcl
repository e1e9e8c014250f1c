source tools/simulate.tcl
source tests/gates/cell_models.tcl

proc verdict {status message} {
    puts "memory_map: $status $message"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

# The testbench runs inside memory_map_tb, which checks every write into the ten macros against the memory map.
# It reaches inside the design, so it runs here and not among the sign-off command's runs. Each run must write
# every macro, or the check of that macro fails, and the runs together must write every row that the level's tags
# reach. RUNS is a list of runs, each given by its plusargs. BENCH_DIR names another testbench folder, such as the
# patched copy of a later release.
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

# ROWS
# A mask of rows as its ranges, such as "0 to 63"
proc row_ranges {mask} {
    set ranges {}
    set row 0
    while {$mask != 0} {
        if {!($mask & 1)} {
            set mask [expr {$mask >> 1}]
            incr row
            continue
        }
        set first $row
        while {$mask & 1} {
            set mask [expr {$mask >> 1}]
            incr row
        }
        lappend ranges [expr {$row - 1 == $first ? $first : "$first to [expr {$row - 1}]"}]
    }
    return [expr {[llength $ranges] ? [join $ranges ", "] : "none"}]
}

proc lowest_row {mask} {
    set row 0
    while {!($mask & 1)} {
        set mask [expr {$mask >> 1}]
        incr row
    }
    return $row
}

proc bit_count {mask} {
    set count 0
    while {$mask != 0} {
        incr count [expr {$mask & 1}]
        set mask [expr {$mask >> 1}]
    }
    return $count
}

# RUNS
# Each run prints the rows of each macro whose writes were judged and the rows that the level's tags reach. The
# check takes the union of the written rows over its runs and requires every reached row of every macro.
set macros {FS0 FS1 FS2 FS3 WS0 WS1 WS2 WS3 CTX0 CTX1}
set failures {}
set summaries {}
set tags ""
set written {}
set reached {}
foreach macro $macros {
    dict set written $macro 0
}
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

    if {![regexp {^memory map rows: (\d+) tags$} [lsearch -inline -regexp $lines {^memory map rows: }] -> run_tags]} {
        verdict FAIL "$name printed no tag count (log in $log)"
    }
    if {$tags ne "" && $run_tags != $tags} {
        verdict FAIL "$name ran with $run_tags tags and an earlier run with $tags (logs in $work)"
    }
    set tags $run_tags
    foreach macro $macros {
        set line [lsearch -inline -regexp $lines "^memory map rows $macro: "]
        if {![regexp "^memory map rows $macro: written (\[0-9a-f\]+) reached (\[0-9a-f\]+)\$" $line -> rows reach]} {
            verdict FAIL "$name printed no rows of $macro (log in $log)"
        }
        dict set written $macro [expr {[dict get $written $macro] | "0x$rows"}]
        if {[dict exists $reached $macro] && [dict get $reached $macro] != "0x$reach"} {
            verdict FAIL "$name reached other rows of $macro than an earlier run (logs in $work)"
        }
        dict set reached $macro [expr {"0x$reach"}]
    }
}
if {[llength $failures]} {
    verdict FAIL "[join $failures {; }] (logs in $work)"
}

# The testbench must run at the tag count that the design file sets, which a define left out would change
if {[dict exists $defines DUMAI_ATS_TAGS] && $tags != [dict get $defines DUMAI_ATS_TAGS]} {
    verdict FAIL "the testbench ran with $tags tags, but [design_file] sets DUMAI_ATS_TAGS to\
        [dict get $defines DUMAI_ATS_TAGS]"
}

# COVERAGE
set missing {}
set coverage {}
foreach macro $macros {
    set reach [dict get $reached $macro]
    set absent [expr {$reach & ~[dict get $written $macro]}]
    if {$absent != 0} {
        lappend missing "$macro [bit_count $absent] of [bit_count $reach] rows missing, first row [lowest_row $absent]"
    }
    dict lappend coverage [row_ranges $reach] $macro
}
if {[llength $missing]} {
    verdict FAIL "rows reached at $tags tags but never written in the [llength $runs] runs: [join $missing {; }]\
        (logs in $work)"
}
set rows {}
dict for {ranges group} $coverage {
    lappend rows "[join $group { }] rows $ranges"
}
verdict PASS "every macro write matched the memory map in [llength $runs] runs with [define_text $defines], and\
    every row that $tags tags reach was written: [join $rows {; }] (requests judged: [join $summaries {, }])"
