set keywords {module input output inout wire reg logic assign supply0 supply1 tri parameter localparam defparam
    specify timescale}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Instance name and master of each cell, from a Verilog netlist or the COMPONENTS of a DEF.
proc verilog_instances {text} {
    global keywords
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text " " text
    regsub -all {\mendmodule\M} $text ";" text
    set found {}
    foreach statement [split $text ";"] {
        set pattern {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(}
        if {![regexp $pattern $statement -> master name]} continue
        if {$master in $keywords} continue
        lappend found $name $master
    }
    return $found
}

proc def_instances {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        error "no COMPONENTS section"
    }
    set found {}
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            lappend found $name $master
        }
    }
    return $found
}
