# axi_bvalid is set by reset where it must be cleared, so the register port offers a write response in reset and
# holds it after, with axi_bready low, while every output stays known
set folder [lindex $argv 0]
set sources [lrange $argv 1 end]
set edited rtl/register_block.sv
set reset "      axi_arready <= 1'b0;\n      axi_bvalid <= 1'b0;\n"
set set_high "      axi_arready <= 1'b0;\n      axi_bvalid <= 1'b1;\n"

if {[lsearch $sources $edited] < 0} {
    error "$edited is not among the sources"
}
file mkdir $folder
foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    if {$source eq $edited} {
        if {[string first $reset $text] < 0} {
            error "$edited no longer clears axi_bvalid in reset as this case expects"
        }
        set text [string map [list $reset $set_high] $text]
    }
    set out [open $folder/[file tail $source] w]
    puts -nonewline $out $text
    close $out
}
