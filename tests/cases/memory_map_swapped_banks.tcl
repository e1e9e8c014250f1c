# FS1 and FS2 trade places: the tag half and the slot parity of the fragment store are wired to each other's macro.
# Reads follow the writes, so the ports show nothing and only the memory map check can see it.
set folder [lindex $argv 0]
set sources [lrange $argv 1 end]
set edited rtl/fragment_store.sv

if {[lsearch $sources $edited] < 0} {
    error "$edited is not among the sources"
}
file mkdir $folder
foreach source $sources {
    set in [open $source]
    set text [read $in]
    close $in
    if {$source eq $edited} {
        set first [string first "  fakeram7_128x64 FS1 (" $text]
        set last [string first "  fakeram7_128x64 FS3 (" $text]
        if {$first < 0 || $last < $first} {
            error "$edited no longer has the instances FS1 to FS3 in the order this case expects"
        }
        set block [string range $text $first [expr {$last - 1}]]
        set swapped [string map {{[1]} {[2]} {[2]} {[1]}} $block]
        if {$swapped eq $block} {
            error "$edited no longer indexes the banks of FS1 and FS2 as this case expects"
        }
        set text [string replace $text $first [expr {$last - 1}] $swapped]
    }
    set out [open $folder/[file tail $source] w]
    puts -nonewline $out $text
    close $out
}
