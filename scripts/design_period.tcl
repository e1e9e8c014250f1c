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

# The defines that the design file gives the named parts ("rtl", "bench"), as a dict of name and value. The file is
# read with types, since the JSON reader here turns a list of one number into that number. A define that is not a
# name and an integer or word, or one name with two values, is an error, never a define left out.
proc design_defines {args} {
    set file [design_file]
    if {![file isfile $file]} {
        error "no design file $file"
    }
    if {[catch {exec python3 scripts/design_defines.py $file {*}$args} lines]} {
        error [lindex [split [string trim $lines] \n] 0]
    }
    set defines {}
    foreach line [split $lines \n] {
        if {[llength $line] != 2} {
            error "a define of $file not read: $line"
        }
        dict set defines {*}$line
    }
    return $defines
}

# Lines for the simulator's argument file
proc define_arguments {defines} {
    set lines {}
    dict for {name value} $defines {
        lappend lines +define+$name=$value
    }
    return $lines
}

# The defines as NAME=VALUE words for a verdict
proc define_text {defines} {
    if {[dict size $defines] == 0} {
        return "no defines"
    }
    set words {}
    dict for {name value} $defines {
        lappend words $name=$value
    }
    return [join $words ", "]
}
