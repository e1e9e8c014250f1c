# scan_out[2] drawn 0.360 um above scan_out[4] on M4 of the east edge, seven and a half tracks
lassign [dict get $source_pins {scan_out[4]}] layer left bottom right top
set offset [dbu 0.360]
dict set source_pins {scan_out[2]} [list $layer $left [expr {$bottom + $offset}] $right [expr {$top + $offset}]]
