# The setup arc of cache_miss_data[160], 106 ps of slack from its group's worst at the slow corner, reads 10 ps
# more in a copy of the view
set case_port {cache_miss_data[160]}
set handle [open $view_liberty]
set lines [split [read $handle] \n]
close $handle

set first [lsearch -regexp $lines "^\\s*pin\\(\"[string map {[ {\[} ] {\]}} $case_port]\"\\)"]
set setup [lsearch -start $first -regexp $lines {timing_type : setup_rising;}]
set next [lsearch -start [expr {$first + 1}] -regexp $lines {^\s*pin\(}]
if {$first < 0 || $setup < 0 || ($next >= 0 && $setup > $next)} {
    error "views case: no setup arc on $case_port in $view_liberty"
}

# Both tables of the arc, rise and fall, end at their second ');'
set tables 0
set inside 0
for {set index $setup} {$tables < 2} {incr index} {
    set line [lindex $lines $index]
    if {[string match *values(* $line]} {
        set inside 1
    }
    if {!$inside} {
        continue
    }
    foreach range [lreverse [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]*)?} $line]] {
        lassign $range from to
        set line [string replace $line $from $to [format %.3f [expr {[string range $line $from $to] + 10.0}]]]
    }
    lset lines $index $line
    if {[string match *)\;* $line]} {
        incr tables
        set inside 0
    }
}

set view_liberty $work/case_${design_name}_$corner.lib
set handle [open $view_liberty w]
puts -nonewline $handle [join $lines \n]
close $handle
