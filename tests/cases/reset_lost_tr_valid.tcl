# ctl_tr_valid loses its reset, so from an unknown start it stays unknown until a request is loaded or the
# controller's ready clears it
set folder [lindex $argv 0]
set sources [lrange $argv 1 end]
set edited rtl/request_builder.sv
set reset "    if (!reset_n || !reset_raw_n) begin\n      ctl_tr_valid <= 1'b0;\n    end else if (load_request) begin"
set lost "    if (load_request) begin"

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
            error "$edited no longer resets ctl_tr_valid as this case expects"
        }
        set text [string map [list $reset $lost] $text]
    }
    set out [open $folder/[file tail $source] w]
    puts -nonewline $out $text
    close $out
}
