# The package fixes a tag count of its own over the design file's define. The testbench is compiled after the RTL
# and takes the same count, so every run passes at that count and only the comparison with the design file shows it.
set folder [lindex $argv 0]
set tags [lindex $argv 1]
set sources [lrange $argv 2 end]
set edited rtl/dumai_ats_pkg.sv

if {![string is integer -strict $tags]} {
    error "no tag count: $tags"
}
if {[lsearch $sources $edited] < 0} {
    error "$edited is not among the sources"
}
file mkdir $folder
foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    if {$source eq $edited} {
        set default "`ifndef DUMAI_ATS_TAGS\n`define DUMAI_ATS_TAGS 48\n`endif\n"
        if {[string first $default $text] < 0} {
            error "$edited no longer sets the default of DUMAI_ATS_TAGS as this case expects"
        }
        set text [string map [list $default "`undef DUMAI_ATS_TAGS\n`define DUMAI_ATS_TAGS $tags\n"] $text]
    }
    set out [open $folder/[file tail $source] w]
    puts -nonewline $out $text
    close $out
}
