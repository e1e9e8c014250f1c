# The ECO's netlist with its first two-input AND gate turned into an OR gate
lassign $argv netlist copy
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regsub {\mAND2x2_ASAP7_75t_(L|R|SL)\M} $text {OR2x2_ASAP7_75t_\1} text]} {
    puts "eco_gate_changed: FAIL no AND2x2 cell in $netlist"
    exit 1
}
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
