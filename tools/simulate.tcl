# SIMULATION
# Runs one testbench and returns the simulator's exit status, 124 when the time limit ends it. The cells'
# specify blocks are off and nothing else carries a delay, so netlists run with zero delay.
# SIMULATION_THREADS caps the threads of a run where fewer cores are free.
# $top testbench module, $arguments file of sources and include folders, $log, $plusargs list of +NAME=VALUE
proc simulate {top arguments log plusargs} {
    if {![info exists ::env(SIMULATOR)]} {
        error "SIMULATOR is not set"
    }
    set threads 4
    if {[info exists ::env(SIMULATION_THREADS)] && $::env(SIMULATION_THREADS) ne ""} {
        set threads $::env(SIMULATION_THREADS)
        if {![string is integer -strict $threads] || $threads < 1} {
            error "SIMULATION_THREADS is not a thread count: $threads"
        }
    }
    set command [list timeout 600 $::env(SIMULATOR) sim --threads $threads --build-threads $threads -nospecify \
        --timescale 1ns/1ps --top $top -f $arguments {*}$plusargs]
    if {![catch {exec {*}$command >& $log} message options]} {
        return 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
        return [lindex $code 2]
    }
    error "the simulator did not run: $message"
}
