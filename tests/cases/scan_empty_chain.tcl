# Chain 15 keeps its line but loses its flops, as a stitch that found no register of its clock would write it
lassign $argv chain_file broken_chain_file
set chain 15

set in [open $chain_file]
set out [open $broken_chain_file w]
set current -1
set found 0
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> current]} {
        if {$current == $chain} {
            set found [regsub {length \d+} $line {length 0} line]
        }
    } elseif {$current == $chain} {
        continue
    }
    puts $out $line
}
close $in
close $out
if {!$found} {
    error "$chain_file has no chain $chain"
}
