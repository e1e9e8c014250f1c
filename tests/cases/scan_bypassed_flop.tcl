# Flop 800 of chain 7 takes its scan input from the net that feeds flop 799, so chain 7 loses one flop and one
# inversion while every port stays connected
lassign $argv netlist chain_file broken_netlist
set chain 7
set position 800

proc chain_flop {chain_file chain position} {
    set in [open $chain_file]
    set current -1
    set index 0
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> current]} {
            set index 0
        } elseif {$current == $chain} {
            if {$index == $position} {
                close $in
                return [string map {\\[ [ \\] ]} [string trim $line]]
            }
            incr index
        }
    }
    close $in
    error "chain $chain has no flop $position"
}

# The text range of the net on the flop's SI pin
proc scan_input_range {text flop} {
    set start [string first "\\$flop  (" $text]
    if {$start < 0 || [string first "\\$flop  (" $text [expr {$start + 1}]] >= 0} {
        error "$flop is not one instance of the netlist"
    }
    set end [string first ";" $text $start]
    set pin [string first ".SI(" $text $start]
    if {$pin < 0 || $pin > $end} {
        error "$flop has no SI pin"
    }
    set first [expr {$pin + 4}]
    set last [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

set in [open $netlist]
set text [read $in]
close $in

lassign [scan_input_range $text [chain_flop $chain_file $chain [expr {$position - 1}]]] first last
set bypass [string range $text $first $last]
lassign [scan_input_range $text [chain_flop $chain_file $chain $position]] first last
set text [string replace $text $first $last $bypass]

set out [open $broken_netlist w]
puts -nonewline $out $text
close $out
puts "chain $chain: flop $position now reads $bypass"
