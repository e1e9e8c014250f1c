# The period of one clock port as the design file states it, in ns. The file is design.json unless DESIGN_FILE
# names another, such as a failing case. A missing file, clock or period is an error, never a default.
package require json

proc design_file {} {
    return [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
}

proc design_period_ns {port} {
    set file [design_file]
    if {![file isfile $file]} {
        error "no design file $file"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {json::json2dict $text} design]} {
        error "$file is not JSON: $design"
    }
    set period_ns ""
    if {[dict exists $design clocks]} {
        foreach clock [dict get $design clocks] {
            if {[dict exists $clock port] && [dict get $clock port] eq $port && [dict exists $clock period_ns]} {
                set period_ns [dict get $clock period_ns]
            }
        }
    }
    if {![string is double -strict $period_ns] || $period_ns <= 0} {
        error "$file gives no period for $port"
    }
    return $period_ns
}
