# The wake registers' clock gate loses its test enable, so in shift it opens only where its functional enable
# happens to be high
lassign $argv netlist broken_netlist
set gate u_dispatcher.u_wake_gate.u_cell

set in [open $netlist]
set text [read $in]
close $in

set start [string first "\\$gate  (" $text]
if {$start < 0 || [string first "\\$gate  (" $text [expr {$start + 1}]] >= 0} {
    error "$gate is not one instance of the netlist"
}
set end [string first ";" $text $start]
set pin [string first ".SE(" $text $start]
if {$pin < 0 || $pin > $end} {
    error "$gate has no SE pin"
}
set first [expr {$pin + 4}]
set last [expr {[string first ")" $text $first] - 1}]
puts "$gate: SE [string range $text $first $last] tied low"
set text [string replace $text $first $last 1'b0]

set out [open $broken_netlist w]
puts -nonewline $out $text
close $out
