source flow/setup.tcl
lassign $argv work_dir patched layout expected steps

# A run compares the patched synthesis netlist (golden) with a layout's netlist (candidate), registers paired by name.
# With expected "differs" the candidate is the layout of release 1.0: the run passes when every compare point is
# either proved equal or shown to differ, and none is left undecided. With expected "equal" it is the ECO's layout,
# and only a proof of every point passes. STEPS, given only by the failing case of the "differs" run, caps the
# search's steps so that points stay undecided.
if {$expected ni {differs equal} || ($steps ne "" && ![string is digit -strict $steps])} {
    puts stderr "eco_compare: FAIL usage: eco_compare.tcl WORK_DIR PATCHED_NETLIST LAYOUT_NETLIST differs|equal \[STEPS\]"
    exit 1
}

proc real_path {path} {
    exec readlink -f $path
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with the inputs
# one folder below
file mkdir $work_dir
set run_dir [real_path $work_dir]
set input_dir $run_dir/in
file delete -force $input_dir $run_dir/report.json $run_dir/eqcheck.log
file mkdir $input_dir
set libs [lmap lib [corner_libs slow] { real_path $lib }]

# NETLISTS
# Registers pair by name, so the type that synthesis appends ($_SDFF_PP0_ and the like) is dropped from register
# names. Both netlists lose the scan_out port, which the RTL ties low and the layout's chains drive.
proc prepare {text} {
    regsub -all -line {^(\s*(?:DFF|SDF)\S+\s+\\\S+?)\$_[A-Za-z0-9_]+(\s)} $text {\1\2} text
    regsub {(\mmodule\s+dumai_ats\s*\([^;]*?),\s*scan_out\M} $text {\1} text
    regsub {(\mmodule\s+dumai_ats\s*\()\s*scan_out\s*,} $text {\1} text
    if {![regsub {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $text {wire\1} text]} {
        puts stderr "eco_compare: FAIL no scan_out port declaration"
        exit 1
    }
    return $text
}

proc register_names {text} {
    set names {}
    foreach {- name} [regexp -all -line -inline {^\s*(?:DFF|SDF)\S+\s+\\(\S+)} $text] {
        dict set names $name 1
    }
    return $names
}

set golden [prepare [read_file $patched]]
set candidate [prepare [read_file $layout]]

# Registers that the patch adds stand in release 1.0 as flops that hold 0, so every point that reads them is
# compared, and differs wherever their value counts
set added {}
set candidate_registers [register_names $candidate]
foreach name [dict keys [register_names $golden]] {
    if {![dict exists $candidate_registers $name]} {
        lappend added $name
    }
}
if {[llength $added]} {
    if {$expected eq "equal"} {
        puts stderr "eco_compare: FAIL registers of the patched netlist missing from the layout: $added"
        exit 1
    }
    set stand_ins [join [lmap name $added { string cat " DFFHQNx1_ASAP7_75t_R \\$name (.CLK(clk), .D(1'b0), .QN());" }] \n]
    set end [string last endmodule $candidate]
    set candidate "[string range $candidate 0 $end-1]$stand_ins\n[string range $candidate $end end]"
    puts "eco_compare: [llength $added] registers added by the patch stand in the layout as flops that hold 0: $added"
}
write_file $input_dir/patched.v $golden
write_file $input_dir/layout.v $candidate

# JOB
set job [list \
    "input_paths: \['in/patched.v', 'in/layout.v'\]" \
    "verilog_design1_top: '$design_name'" \
    "verilog_design2_top: '$design_name'" \
    "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]" \
    "registers: paired" \
    "clock: \['clk', 'reg_clk'\]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "max_reported_differences: 200" \
    "threads: 8" \
    "budget_wall_s: 1800" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
if {$expected eq "differs"} {
    lappend job "search: points"
}
if {$steps ne ""} {
    lappend job "budget_steps: $steps"
}
write_file $run_dir/job.yaml "[join $job \n]\n"

# RUN
cd $run_dir
set status [catch {exec eqcheck --config job.yaml 2>@stderr} output options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
if {![file isfile report.json]} {
    puts stderr "eco_compare: FAIL eqcheck ended with $code and wrote no report, see $run_dir/eqcheck.log"
    exit 1
}
set report [read_file report.json]
regexp {"why":\s*"([^"]*)"} $report -> why
if {$expected eq "equal"} {
    if {$code != 0} {
        puts stderr "eco_compare: FAIL the layout is not proved equal to the patched netlist (exit $code): $why"
        exit 1
    }
    puts "eco_compare: every compare point of $layout is proved equal to $patched"
    exit 0
}

# Before the ECO, the difference has to be decided point by point: a count of points that differ and none undecided
if {![regexp {([0-9]+) compare points seem to differ and ([0-9]+) are not decided} $why -> differ undecided]} {
    puts stderr "eco_compare: FAIL no count of differing and undecided points in the report (exit $code): $why"
    exit 1
}
if {$undecided != 0} {
    puts stderr "eco_compare: FAIL $undecided compare points are undecided"
    exit 1
}
puts "eco_compare: release 1.0 against the patched netlist: $differ compare points differ and none is\
    undecided; every other point is proved equal"
