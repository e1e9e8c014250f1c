source flow/setup.tcl
set_thread_count [expr {min($layout_threads, 4)}]

# CLASS_STAGE is place (placement estimate, ideal clocks) or final (the routed layout with the parasitics of a
# sign-off run, REPORT_RUN, clocks propagated). CLASS_CORNER is slow (setup) or fast (hold). CHECK_CASE names a
# script from tests/cases that changes the database once it is read.
proc fail {reason} {
    puts "report_path_classes: FAIL $reason"
    exit 1
}

set stage [expr {[info exists env(CLASS_STAGE)] ? $env(CLASS_STAGE) : ""}]
set corner [expr {[info exists env(CLASS_CORNER)] ? $env(CLASS_CORNER) : "slow"}]
if {$stage ni {place final} || $corner ni {slow fast}} {
    fail "CLASS_STAGE is '$stage' and CLASS_CORNER '$corner', not place or final and slow or fast"
}
set side [dict get {slow max fast min} $corner]
set run [expr {[info exists env(REPORT_RUN)] ? $env(REPORT_RUN) : "build/signoff/$design_name"}]
set report_dir [expr {[info exists env(REPORT_DIR)] ? $env(REPORT_DIR) : "$results_dir/reports"}]
set report_file $report_dir/path_classes_${stage}_$corner.txt
file mkdir $report_dir
file delete -force $report_file $report_dir/path_classes_${stage}_${corner}_paths.txt

# DESIGN
set database $results_dir/[dict get {place 3_place.odb final 6_final.odb} $stage]
if {![file isfile $database]} {
    fail "no file $database"
}
read_db $database
if {[info exists env(CHECK_CASE)]} {
    source $env(CHECK_CASE)
}
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}

# PARASITICS
# The routed layout takes sign-off's extraction, and only from a run that read this very DEF
if {$stage eq "final"} {
    set def $results_dir/6_final.def
    set spef [file join $run parasitics [dict get $corner_tags $corner].spef]
    set record [file join $run report.json]
    foreach file [list $def $spef $record] {
        if {![file isfile $file] || [file size $file] == 0} {
            fail "no file $file"
        }
    }
    set channel [open $record]
    set record_text [read $channel]
    close $channel
    if {![regexp "\"[string map {. \\.} $def]\": \"(\[0-9a-f\]{64})\"" $record_text -> signed_checksum]} {
        fail "$record names no checksum of $def"
    }
    if {[lindex [exec sha256sum $def] 0] ne $signed_checksum} {
        fail "$spef belongs to another layout than $def"
    }
    read_spef -corner $corner $spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_sdc $func_sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
} else {
    read_sdc $sdc_file
    read_sdc $func_sdc_file
    source $rc_script
    estimate_parasitics -placement
}

# CLASSES
# Each class is the worst path into its endpoints, or from its start points, in func mode. Every pattern must name
# at least one object, so that a register renamed by synthesis fails the report instead of leaving its class short.
set unmatched {}

proc matched {pattern objects} {
    if {![llength $objects]} {
        lappend ::unmatched $pattern
    }
    return $objects
}

proc registers_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set registers {}
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property $cell is_sequential]} {
                lappend registers $cell
            }
        }
        lappend found {*}[matched $pattern $registers]
    }
    return $found
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_name [get_property $pin liberty_port]] in {D ENA}} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc gate_enables {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[matched $pattern [get_pins -quiet $pattern/ENA]]
    }
    return $found
}

set register_clock_starts [all_registers -clock reg_clk -clock_pins]
set core_clock_ends [data_pins [all_registers -clock clk -cells]]

# The data and clock-gate enable pins of the core clock, without the scan links, which func mode never uses
set data_ends [concat $core_clock_ends [matched */ENA [get_pins -quiet */ENA]]]

# Per-tag classes
# These grow with the tag count. At 48 tags the free-tag and reissue encoders see their top 16 inputs constant.
# The allocated tag is the request builder's request_tag, and its copy tr_tag is the tracker's span tag.
set allocated_tag [registers_of {u_request_builder.request_tag[* u_request_builder.allocate*
    u_request_builder.tr_tag[* u_request_builder.span_load*}]
set per_tag_gates [gate_enables {u_fragment_tracker.gen_tag*.u_map_gate.u_cell u_fragment_tracker.gen_tag*.u_mask_gate.u_cell
    u_invalidation_reconciler.u_compare.g_range*.u_gate.u_cell}]
set per_tag_state [concat $per_tag_gates [data_pins [registers_of {u_tag_table.state[* u_tag_table.stale[*
    u_tag_table.pair_done[* u_tag_table.reissue_pending[* u_fragment_tracker.gen_tag*}]]]
set per_tag_classes [list \
    "tag table free tag" [list -to [data_pins [registers_of {u_tag_table.free_tag*}]]] \
    "tag table reissue tag" [list -to [data_pins [registers_of {u_tag_table.reissue_tag[* u_tag_table.reissue_valid*}]]] \
    "allocated tag decode" [list -from $allocated_tag -to $per_tag_state] \
    "per-tag clock-gate enables" [list -to $per_tag_gates] \
    "tag table DONE queue and states" [list -to [data_pins [registers_of {u_tag_table.queue* u_tag_table.state* u_tag_table.pair_done*}]]] \
    "tag table DONE queue" [list -to [data_pins [registers_of {u_tag_table.queue[* u_tag_table.queue_write[*
        u_tag_table.queue_read[* u_tag_table.dispatch_tag[* u_tag_table.dispatch_valid*}]]] \
    "tag table states" [list -to [data_pins [registers_of {u_tag_table.state[* u_tag_table.stale[*
        u_tag_table.pair_done[* u_tag_table.reissue_pending[*}]]] \
    "invalidation match" [list -to [data_pins [registers_of {u_invalidation_reconciler.u_compare.window_match* u_invalidation_reconciler.u_compare.tag_match*}]]] \
    "invalidation match, tags" [list -to [data_pins [registers_of {u_invalidation_reconciler.u_compare.tag_match[*}]]] \
    "invalidation match, windows" [list -to [data_pins [registers_of {u_invalidation_reconciler.u_compare.window_match[*}]]] \
    "invalidation snapshot and stale" [list -to [data_pins [registers_of {u_invalidation_reconciler.g_slot*.u_slot.snapshot[*
        u_invalidation_reconciler.g_slot*.u_slot.owed[* u_invalidation_reconciler.stale_set[*
        u_invalidation_reconciler.inv_close[*}]]] \
    "tracker page-map read" [list -from [registers_of {u_tag_table.dispatch_tag[* u_fragment_tracker.gen_tag*}] \
        -to [data_pins [registers_of {u_dispatcher.upcoming[*}]]] \
    "tracker completion tag decode" [list -from [registers_of {u_fragment_tracker.cpl_tag[*}] -to $data_ends] \
    "dispatcher tag select" [list -from [registers_of {u_dispatcher.output_select[*}] -to $data_ends]]

# Other classes
# The slot clock gates are the coalescer's 512 waiter slots, which do not grow with the tag count. The core reset
# reaches the reconciler's cache-side valid register through a clear term shared with its north port registers,
# so its slack rests on where that gate is placed.
set other_classes [list \
    "register-block event counters" [list -to [data_pins [registers_of {u_register_block.counter*}]]] \
    "reg_clk to clk, age limit" [list -from [matched u_register_block.age_value*/CLK [get_pins -quiet u_register_block.age_value*/CLK]] -to $core_clock_ends] \
    "reg_clk to clk, other" [list -from $register_clock_starts -to $core_clock_ends] \
    "clk to reg_clk" [list -from [all_registers -clock clk -clock_pins] -to [data_pins [all_registers -clock reg_clk -cells]]] \
    "tracker address-error count" [list -to [data_pins [registers_of {u_fragment_tracker.count_address_error*}]]] \
    "coalescer open-window count" [list -to [data_pins [registers_of {u_coalescer.open_windows*}]]] \
    "slot clock-gate enables" [list -to [matched *slot_gate*/ENA [get_pins -quiet -hierarchical *slot_gate*/ENA]]] \
    "ctl_inv_valid input" [list -from [get_ports ctl_inv_valid]] \
    "core reset into cache_inv_valid" [list -from [get_ports rst_n] \
        -to [data_pins [registers_of {u_invalidation_reconciler.cache_inv_valid*}]]] \
    "controller inputs" [list -from [get_ports ctl_* -filter "direction == input"]] \
    "controller outputs" [list -to [get_ports ctl_* -filter "direction == output"]] \
    "cache inputs" [list -from [get_ports cache_* -filter "direction == input"]] \
    "cache outputs" [list -to [get_ports cache_* -filter "direction == output"]] \
    "AXI4-Lite ports" [list -from [get_ports axi_* -filter "direction == input"] -to [get_ports axi_* -filter "direction == output"]] \
    "whole design" {}]

proc path_cells {path} {
    set count 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            incr count
        }
    }
    return [expr {max($count - 1, 0)}]
}

set lines {}
set missing {}
set worst_paths {}
lappend lines [format "%-32s %9s %5s  %s" class "slack ps" cells "start -> end"]
foreach {group classes} [list "per-tag classes" $per_tag_classes "other classes" $other_classes] {
    lappend lines "" $group
    foreach {name selection} $classes {
        if {[lindex $name 0] eq "AXI4-Lite"} {
            set searches [list [lrange $selection 0 1] [lrange $selection 2 3]]
        } elseif {[llength $selection] && [lsearch -exact [lmap item $selection { llength $item }] 0] >= 0} {
            set searches {}
        } else {
            set searches [list $selection]
        }
        set worst {}
        foreach arguments $searches {
            foreach path [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1] {
                if {$worst eq "" || [$path slack] < [$worst slack]} {
                    set worst $path
                    set worst_arguments $arguments
                }
            }
        }
        if {$worst eq ""} {
            lappend lines [format "%-32s %9s %5s  %s" $name "-" "-" "no timed path"]
            lappend missing $name
            continue
        }
        set start [get_full_name [$worst startpoint]]
        set end [get_full_name [$worst endpoint]]
        lappend lines [format "%-32s %9.1f %5d  %s -> %s" $name [sta::time_sta_ui [$worst slack]] [path_cells $worst] $start $end]
        lappend worst_paths $name $worst_arguments
    }
}

# WORST PATH OF EACH CLASS
# In full beside the table, with the fanout, load and slew of every stage
set channel [open $report_dir/path_classes_${stage}_${corner}_paths.txt w]
foreach {name arguments} $worst_paths {
    with_output_to_variable text {
        report_checks -path_delay $side {*}$arguments -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $channel "CLASS $name\n[string trim $text]\n"
}
close $channel

set heading "Worst $side paths by class, $stage stage, $corner corner, func mode ([expr {$stage eq "final" ? "parasitics of $run" : "placement estimate, ideal clocks"}])"
set channel [open $report_file w]
puts $channel [join [concat [list $heading ""] $lines] \n]
close $channel
puts [join [concat [list $heading] $lines] \n]
# A pattern that names nothing, or a class without a timed path, means the names have moved, not that the class is
# clean
if {[llength $unmatched]} {
    fail "nothing matches [join $unmatched {, }]"
}
if {[llength $missing]} {
    fail "no timed path in [join $missing {, }]"
}
puts "report_path_classes: $stage $corner written to $report_file"
