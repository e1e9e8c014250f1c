source flow/setup.tcl
lassign $argv work_dir netlist stages_dir scan_inserted
set rtl_files [lrange $argv 4 end]

proc real_path {path} {
    exec readlink -f $path
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with the inputs
# one folder below
file mkdir $work_dir
set run_dir [real_path $work_dir]
set input_dir $run_dir/in
file delete -force $input_dir $run_dir/report.json $run_dir/eqcheck.log
file mkdir $input_dir
set libs [lmap lib [corner_libs slow] { real_path $lib }]
set lib_words [concat {*}[lmap lib $libs { list --lib $lib }]]

# REFERENCE
set removed_ports {}
if {$scan_inserted} {
    set removed_ports {--remove-port scan_out}
}
set define_words [concat {*}[lmap define $rtl_defines { list -D $define }]]
exec gatesyn ref --top $design_name {*}$lib_words {*}$define_words {*}$removed_ports --threads 8 -o $input_dir/ref.v \
    --findings $input_dir/ref.findings {*}$rtl_files 2>@stderr

# NETLIST
# The stitched chains drive scan_out, which the RTL ties low, so the copy keeps those nets as plain wires
set text [read_file $netlist]
if {$scan_inserted} {
    regsub {(\mmodule\s+dumai_ats\s*\([^;]*?),\s*scan_out\M} $text {\1} text
    regsub {(\mmodule\s+dumai_ats\s*\()\s*scan_out\s*,} $text {\1} text
    if {![regsub {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $text {wire\1} text]} {
        puts stderr "equiv: no scan_out port declaration in $netlist"
        exit 1
    }
}
write_file $input_dir/netlist.v $text
file copy $stages_dir $input_dir/stages

# JOB
# Values that the RTL leaves open (x, undriven nets, full or parallel cases) may take any value in the netlist
set golden_x free
set open_values [lsearch -all -inline -regexp [split [read_file $input_dir/ref.findings] \n] \
    {^(x|undriven|full_case|parallel_case)\M}]
if {[llength $open_values]} {
    set golden_x dont_care
    puts "equiv: golden_x dont_care for [llength $open_values] finding(s):"
    foreach line [concat $open_values [lsearch -all -inline -glob [split [read_file $input_dir/ref.findings] \n] warning*]] {
        puts "  $line"
    }
}
set job [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/netlist.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$design_name'" \
    "verilog_design2_top: '$design_name'" \
    "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \['clk', 'reg_clk'\]" \
    "control_rule: off" \
    "hints: \['in/stages'\]" \
    "threads: 8" \
    "budget_wall_s: 3600" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
if {$scan_inserted} {
    lappend job "constants: {scan_en: 0}"
}
write_file $run_dir/job.yaml "[join $job \n]\n"

# PROOF
# Only exit 0 is a pass; 2 is no answer and fails like a difference
cd $run_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equiv: eqcheck ended with $code, see $run_dir/eqcheck.log"
    exit 1
}
puts "equiv: $netlist equals the RTL"
