# PORT REGISTERS
# A port register takes its data input from a ctl_ or cache_ input through buffers and inverters alone, or drives
# such an output so.
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Loads of a net seen through buffers and inverters, each with the count of inversions on the way
proc buffer_loads {net {inversions 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
            set output [[$iterm getInst] findITerm Y]
            set inverted [expr {$inversions + ($kind in {INV CKINV})}]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[buffer_loads [$output getNet] $inverted]
            }
        } else {
            lappend loads [list pin $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm $inversions]
    }
    return $loads
}

# The register that drives a net through buffers and inverters, or none
proc driving_register {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstDriverTerm]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# {port registers} for each ctl_ and cache_ port in the block's order; a port reached through logic alone has none
proc port_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match ctl_* $name] && ![string match cache_* $name]} continue
        set registers {}
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            if {[$bterm getIoType] eq "INPUT"} {
                foreach load [buffer_loads $net] {
                    lassign $load kind term
                    if {$kind eq "pin" && [[$term getMTerm] getName] eq "D" && [is_register [$term getInst]]} {
                        lappend registers [$term getInst]
                    }
                }
            } else {
                set register [driving_register $net]
                if {$register ne ""} {
                    lappend registers $register
                }
            }
        }
        lappend found [list $bterm $registers]
    }
    return $found
}
