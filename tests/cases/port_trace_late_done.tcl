# One more register on the cache's done pulse before the reconciler. The miss ports open a cycle later after core
# reset and Invalidate Completions leave a cycle later, which the bench's bounds let through in most runs.
set folder [lindex $argv 0]
set sources [lrange $argv 1 end]
set edited rtl/dumai_ats.sv

if {[lsearch $sources $edited] < 0} {
    error "$edited is not among the sources"
}
file mkdir $folder
foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    if {$source eq $edited} {
        set ports "    .cache_inv_done_valid (cache_inv_done_valid),\n    .cache_inv_done_slot  (cache_inv_done_slot),\n"
        set anchor "  // INVALIDATION RECONCILER\n"
        if {[string first $ports $text] < 0 || [string first $anchor $text] < 0} {
            error "$edited no longer connects the done pulse to the reconciler as this case expects"
        }
        set delayed "    .cache_inv_done_valid (done_late_valid),\n    .cache_inv_done_slot  (done_late_slot),\n"
        set stage "  // LATE DONE PULSE\n  logic       done_late_valid;\n  logic \[1:0\] done_late_slot;\n\n"
        append stage "  always_ff @(posedge clk) begin\n    done_late_valid <= cache_inv_done_valid;\n"
        append stage "    done_late_slot <= cache_inv_done_slot;\n  end\n\n"
        set text [string map [list $ports $delayed $anchor "$stage$anchor"] $text]
    }
    set out [open $folder/[file tail $source] w]
    puts -nonewline $out $text
    close $out
}
